Release bars on a clean checkout: a failure test failed for the wrong reason (R15)
==================================================================================

R15 is ``make -j 3 -k signoff RELEASE=--release`` from a new clone of commit 8e4d2c7 with an empty
``build/``. It built both levels to GDS in 1 h 40 min and judged them with the release bars. Both
sign-off runs passed, and every figure in ``runs/signoff.csv`` came out equal to R14's::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 124 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr_eco: 31 passed; not applicable: rebuilt, levels, faults

The final picture of the frozen layout is byte for byte that of R14.

A reading of the log then showed that one failure test had passed without testing anything. The
skew test runs the clock report at the slow corner with a limit of 10 ps and requires it to fail.
In R13 and R14 it failed on the skew::

    skew      0.500 ns from u_output.g_entry[14].stored[12]$_DFF_P_/CLK (limit 0.010 ns)
    FAIL: skew over the limit at slow

In R15 it failed while reading its parasitics::

    [ERROR STA-1670] .../build/backend/extracted_slow.spef line 188532, syntax error
    Error: clock_report.tcl, 67 STA-1670

The clock reports of the three corners and the failure tests of the clock report both follow the
GDS stage, so ``make -j 3`` ran them side by side. Both extracted the same layout into
``build/backend/extracted.spef`` and its scaled copies, and the failure test read the slow copy
while the other session was writing it. The clock reports themselves gave R14's figures (insertion
2.475, 1.646 and 1.158 ns, skew 0.500, 0.353 and 0.253 ns). A session that read a file cut short
at a line boundary would, however, have timed the clock tree without some of its wires and passed.
The ECO's clock reports and their failure tests shared the same files.

Fix (commit 55e7b85): every session writes SPEF files under a name of its own (its process number)
and deletes them once read, except the views, which keep the scaled corner as the hand-off SPEF.
Every failure test of the project's own scripts now keeps its log and requires the expected FAIL
line, where before it took any failure: clock insertion and skew, hold share, floorplan orientation,
scan flush, TopMetal2 spacing and the 1 ns reset. Three clock reports run side by side on the R15
layout gave R14's figures, and the tests with the tightened limits printed their FAIL lines.

Before that, commit c710698 brought the documents into line with the RTL and the R14 reports, and
the four-state check's failure test gained the 1 ns reset that the verification document already
named. Its clean run (R16, the same command) was started before the fault above was found and
still has it. R16 gave the same two SIGNOFF PASS lines and R14's figures in 1 h 39 min, and in it
every failure test failed on its own FAIL line. Neither 8e4d2c7 nor c710698 is taken as the
release, and the release run is R17.

Not checked in R15: as in R14, DRC density rules and the kit's extra rules, the inside of the SRAM
macros in DRC and LVS, glitch power, and equivalence with ``scan_en`` at 1 (sign-off's notes).
