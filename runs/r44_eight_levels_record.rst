Eight levels, record run (R44)
==============================

R44 is the record run of release 1.6, ``make -j 8 -k signoff RECORD=--record`` from a new clone of
commit aa3a98c with an empty HOME. It was started at 00:00 UTC beside
the release run R45, which ran from another clone of the same commit (record "Release 1.6"), and
the make call exited 0 after 4 h 53 min, at 04:53 UTC.

Job slots and priority
----------------------

R42 stalled at ``-j 3``, because each sign-off run waits for the sign-off lock inside its recipe and
holds a job slot while it waits (record "Record run of eight levels, stopped, and revision B
rebuilt and recorded"). At ``-j 8`` the six released levels' runs can hold at most six slots, so
two stay free for the revision B chain. In R44 both revision B levels were built, checked and
queued for sign-off while the released levels were judged: ``freeport_azr_revb_fast`` from 02:37
and ``freeport_azr_revb`` from 03:04 UTC, before the wide derivative's run had ended.

Sign-off runs one level at a time, and in a record run the DRC with the kit's extra rules is the
longest check (the frozen level's DRC ended 2,949 s into its run). The two makes shared the
machine at a load average of 30 to 50 in their first two hours. R45 was therefore lowered to nice 10 from 01:14 UTC,
and from 02:22 UTC the processes of R44's sign-off runs were raised to nice -5, above R44's own
builds. Each stage runs at a fixed thread count, so the priorities change times only, and every
final DEF and figure came out equal to the earlier runs'.

Each level's sign-off took 49 minutes at the frozen level, in the two makes' busiest hour, and 20
to 28 minutes at the others, against 8 to 20 minutes in R45 without the extra rules.

.. list-table:: Sign-off runs of R44 (UTC)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Start
     - End
     - Last check done after
   * - ``freeport_azr``
     - 01:21
     - 02:10
     - 2,949 s
   * - ``freeport_azr_fast``
     - 02:11
     - 02:38
     - 1,696 s
   * - ``freeport_azr_wide``
     - 02:39
     - 03:06
     - 1,664 s
   * - ``freeport_azr_metal_fast``
     - 03:07
     - 03:28
     - 1,337 s
   * - ``freeport_azr_revb_fast``
     - 03:29
     - 03:49
     - 1,250 s
   * - ``freeport_azr_eco``
     - 03:50
     - 04:11
     - 1,292 s
   * - ``freeport_azr_metal_eco``
     - 04:12
     - 04:32
     - 1,244 s
   * - ``freeport_azr_revb``
     - 04:33
     - 04:53
     - 1,211 s

Results
-------

::

    SIGNOFF PASS freeport_azr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_metal_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_revb_fast: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the rows, so each level passed one check fewer
than in the release run. Each level's run wrote its 15 figures into ``runs/signoff.csv``, and the
file in the clone was unchanged afterwards (``git status`` clean), so every committed row, the six
released levels' from R39 and the two revision B levels' from R42, is the figure of this one make.

The DRC ran the kit's extra rules at every level::

    PASS  drc          3 of 3 items passed, 2949 s
        ran 862 KLayout rules; markers in build/signoff/freeport_azr/drc
        note: density was not checked

Every own script and its failure test passed, as in R45. The final DEFs of the six released levels
equal R40's byte for byte (``cmp``), and those of both revision B levels equal R41's and R42's.
Every sign-off figure of the eight levels equals R40's, and for the revision B levels R42's, apart
from the bench's simulation time, so the tables of the release records "Release 1.5" and "Release
1.6" stand for R44.

Not checked in R44: DRC density rules, the inside of the SRAM macros in DRC and LVS, glitch power,
and equivalence with ``scan_en`` at 1, as in every run. The release bars were judged in R45.
