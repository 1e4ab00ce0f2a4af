Eight levels from a clean checkout, record run (R48)
====================================================

R48 is ``make -j 8 -k signoff RECORD=--record`` from a new clone of commit 79e14c3, with an empty
HOME, started at 01:44 UTC. Commit 79e14c3 holds the RTL mends of R46 and the revision B leaf
choice of R47, and differs from the head only in run records and documents. R48 rebuilt every
level by its own procedure from synthesis to GDS, ran every own script with its failure test, wrote
the views and judged each level with ``signoff`` in record mode, with the kit's extra DRC rules
(862 rules)::

    SIGNOFF PASS freeport_azr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_metal_fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_wide: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_revb_fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_metal_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The make call exited 0 after 4 h 20 min.

The clone stood outside the folder that holds the locked files, so ``lock`` was not applicable
at any level. The locked files of ``signoff/`` are unchanged since R46, whose runs passed ``lock``
at every level, and R47's at both revision B levels.

All eight layouts were final 1 h 42 min after the start. The sign-off runs then waited for each
other under the sign-off lock, and took 20 to 55 minutes each, mostly DRC, on a machine shared
for the first three hours with other layout runs.

Every final DEF equals that of R46, and for the revision B levels that of R47, byte for byte
(``cmp``). The rows that R48 wrote into its clone's ``runs/signoff.csv`` equal the rows that the
head holds from R46 and R47. Every own script passed with its failure test, among them the netlist
digests of release 1.7, the metal levels' starts against the base-layer digests, the revision B starts against
the final-layout digests, the scan flush of every level and the load margin (89.9%, 86.5%, 87.3%,
86.5%, 87.3%, 86.4%, 86.5% and 87.3% for the frozen level, the ECO level, the speed grade, the
two metal levels, the derivative and the two revision B levels).

.. list-table:: R48, sign-off figures
   :header-rows: 1
   :widths: 26 12 12 14 16 20

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Cell area (um2)
     - Clock-pin slew at typical (ps)
   * - ``freeport_azr``
     - +0.508
     - +0.055
     - 46.50
     - 720,455
     - 116.76
   * - ``freeport_azr_eco``
     - +0.459
     - +0.080
     - 47.62
     - 736,891
     - 108.57
   * - ``freeport_azr_fast``
     - +0.142
     - +0.066
     - 52.46
     - 739,089
     - 104.29
   * - ``freeport_azr_metal_eco``
     - +0.459
     - +0.080
     - 47.80
     - 736,891
     - 108.57
   * - ``freeport_azr_metal_fast``
     - +0.142
     - +0.066
     - 52.66
     - 739,089
     - 104.29
   * - ``freeport_azr_wide``
     - +0.294
     - +0.068
     - 54.06
     - 742,126
     - 91.94
   * - ``freeport_azr_revb``
     - +0.454
     - +0.080
     - 47.89
     - 738,686
     - 108.57
   * - ``freeport_azr_revb_fast``
     - +0.142
     - +0.066
     - 52.77
     - 740,883
     - 104.29

Workload power against release 1.6
----------------------------------

Every 512-bin level draws 0.69 to 0.74 mW more than in release 1.6. To find where, the frozen level
of release 1.6 was built again from commit aa3a98c in a separate folder, and sign-off's power check
alone (``--only power``) was run on it and compared with R46's frozen level, whose layout R48
repeats:

.. list-table:: Power of the frozen level, workload at typical
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.6 (mW)
     - R46 (mW)
     - Change (mW)
   * - Total
     - 45.76
     - 46.50
     - +0.74
   * - Clock network
     - 10.15
     - 10.92
     - +0.77
   * - Sequential
     - 14.84
     - 14.85
     - +0.01
   * - Combinational
     - 6.24
     - 6.20
     - -0.04
   * - Macros
     - 14.52
     - 14.52
     - 0.00

The rise is in the clock network. The tree of R46 has 2,213 clock nets against 2,138, and 1,819
buffers and inverters of the tree against 1,728 (61 more ``sg13g2_buf_8``, 31 more
``sg13g2_buf_4``, 19 fewer ``sg13g2_buf_16``). The RTL mends add no clock gate and do not change
the gates' activity: in a Verilator build of the workload run with a
counter bound to every ``clock_gate``, the 136 enables of each RTL are high for the same number of
cycles (184,925 of 1,772,982 gate-cycles in all). The difference comes from the tree that the flow
builds on the placement of the mended netlist. The flow was not changed for it, since every level
stays within its goal.

Not checked in R48: ``lock`` (above), the DRC density rules, the inside of the SRAM macros in DRC
and LVS, glitch power and equivalence with ``scan_en`` at 1. No release run was made.
