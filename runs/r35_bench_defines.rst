Bench and model with the defines (R35)
======================================

R35 ran the testbench of commit 6532ada, which reads ``FREEPORT_AZR_WIDE`` and
``FREEPORT_AZR_CLIPPED`` as the RTL does, against the RTL of commit 4320c0d at all three design
files, and compared it with release 1.4's bench. It decided that the CLIPPED patches of release 1.4
could leave ``eco/``, that the no-define bench is still release 1.4's, and that the derivative's
RTL meets the interface document at 1,024 bins in every case that the bench covers.

Sign-off
--------

Each line is ``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 6``::

    PASS  bench        16 of 16 items passed, 25 s       (signoff/freeport_azr.toml)
    PASS  coverage     3 of 3 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 142 s
    PASS  bench        16 of 16 items passed, 21 s       (signoff/freeport_azr_wide.toml)
    PASS  coverage     3 of 3 items passed, 21 s
    PASS  mutants      2 of 2 items passed, 128 s

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 20 18

   * - Configuration (defines)
     - Runs
     - Lines, branches
     - Mutants all, control
     - Simulation
   * - ``freeport_azr`` (none)
     - 12 of 12
     - 99.70%, 99.63%
     - 28 of 30, 19 of 20
     - 6.2 s
   * - ``freeport_azr_metal_eco`` (CLIPPED)
     - 12 of 12
     - 99.70%, 99.63%
     - 28 of 30, 19 of 20
     - 5.3 s
   * - ``freeport_azr_wide`` (WIDE, CLIPPED)
     - 12 of 12
     - 99.70%, 99.63%
     - 28 of 30, 19 of 20
     - 9.6 s

The workload prints ``FIGURE samples_per_kcycle 1000`` at every level, at 1,024 bins with the
shortest interval of 2,064 cycles and two lines per pulse. The latency bound of bin 1,023 is
7 cycles in every timed line. The default draw leaves the same three survivors at every level, the
ones that the verification document shows to be unseen at the ports.

Comparison with release 1.4
---------------------------

``make bench-compare`` builds release 1.4's bench and model (commit 7e82120) and the new ones with
Verilator as sign-off does and runs both on the same RTL. Without defines every one of the twelve
logs is equal, less Verilator's closing report (release 1.4 before the new bench)::

    Run                                                        Verdict     Errors  Samples      Cycles
    test=ahb,seed=1                                            BENCH PASS  0/0     0/0          19435/19435
    test=intervals,seed=1                                      BENCH PASS  0/0     27648/27648  38221/38221
    test=resets,seed=1                                         BENCH PASS  0/0     7680/7680    34536/34536
    test=saturation,seed=1                                     BENCH PASS  0/0     69632/69632  76508/76508
    test=workload                                              BENCH PASS  0/0     12288/12288  20525/20525

With ``FREEPORT_AZR_CLIPPED`` against release 1.4's bench with its CLIPPED patches every log is
equal as well. ``make bench-compare-test`` saw the comparison fail on a workload log with its figure
changed to 999, and a new bench with one check of the workload removed failed on its cycle count
(20,525 against 20,435).

Extra draws
-----------

Four more draws at 1,024 bins (``--seed 2`` to ``5``, ``--only lock,design,bench,mutants``) all
passed the bars. Four of their survivors led to new cases at 1,024 bins (the transmit-rule boundary
in the windows runs, a held pulse of one beat in the intervals run, a load taken before a fabric
reset in the resets run), and the draws made again with them catch those. Two survivors change only
timing (a capture register's gated clock inverted at a macro's clock pin), one shows only on
``hrdata`` outside this slave's data phase, and nine were not analysed in R35. The verification
document lists each of them.

Not covered in R35: the derivative's new cases run only at 1,024 bins, since the no-define bench
must stay release 1.4's; gate simulation of the derivative's netlists (it needs the final netlist).
