Second pass, stopped at global route (R5)
=========================================

Commit 23b018a, which renames the nets of the cloned clock gates, was built again from the placed
database of R4 to rerun the sign-off checks that the netlist fault had blocked. The global-route
stage stopped the run, as it must when timing is too far from closed for detailed routing::

    record: stage=5_1_grt ... setup_wns_slow=0.332 ... hold_wns_fast=-0.130 hold_tns_fast=-1.33
        cell_area_um2=768433 instances=45713 overflow=0
    ERROR: setup 0.332 ns or hold -0.130 ns is too far from closing for detailed routing

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R4 (54ac08b)
     - R5 (23b018a)
   * - Setup WNS, slow, after global route (ns)
     - +0.145
     - +0.332
   * - Hold WNS, fast, after global route (ns)
     - +0.050
     - -0.130
   * - Cell area after global route (um2)
     - 739,620
     - 768,433

Cause. The repair stages of 23b018a limited every wire to 500 um (``repair_design
-max_wire_length 500``), to mend the slew and load misses of R4. That buffered every long net of
the design, 28,000 um2 of new buffers, and the buffers placed after hold repair left short paths at
the fast corner that the last hold repair of the global-route stage did not reach. The wire length
limit is taken out again. The slew misses of R4 are met by a larger slew margin on the routed
estimate (40% in place of 20%), and hold repair keeps 0.1 ns in place of 0.05 ns, since 0.05 ns left
only 13 ps after extraction. A development build of the flow as committed at 8acacf4, from the
placed database of the working tree, then ran to GDS in 29 minutes. By the flow's and the project's
own reports (sign-off was not run on it):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Development build of 8acacf4
   * - Setup WNS, slow / fast, extracted
     - +0.451 / +1.49 ns
   * - Hold WNS, slow / fast, extracted
     - +0.296 / +0.070 ns
   * - Global-route overflow, router DRC markers, antenna violations
     - 0, 0, 0
   * - Slew, capacitance and fanout violations (flow's count)
     - 0
   * - ``clk_dsp`` insertion, slow / typical / fast (``scripts/clock_report.tcl``)
     - 2.304 / 1.524 / 1.060 ns
   * - ``clk_dsp`` skew, slow / typical / fast
     - 0.450 / 0.335 / 0.230 ns
   * - Hold buffers (212 ``sg13g2_dlygate4sd3_1``), share of cell area
     - 0.48%
   * - Cell area
     - 717,535 um2

Clock-pin slew against the 150 ps limit was not measured in that build. That version had not been built from a clean tree when this record was
written, so the checks that R4 could not run (equivalence, RTL comparison, structure, crossings on
the final netlist, power, drop and gate simulation) are still open.
