Release 1.0
===========

Release 1.0 is commit fd3a8a9. ``signoff run --release`` judged each level at that commit, on the
build of R14 (a clean ``make signoff`` of commit 0a9792b, record "Clean make signoff: both levels
signed off"). Commit fd3a8a9 differs from 0a9792b only in run records, documents and the README,
so the build is that of its files, but ``make signoff`` was not run again from a clean checkout
of fd3a8a9 itself. Later commits on main change only documents and run records.

The release bars add the record check, which compares the main figures with
``runs/signoff.csv``, and refuse any open item. The two runs, side by side with ``-j 6`` each, gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 140 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr_eco: 31 passed; not applicable: rebuilt, levels, faults

Each run took about 9 minutes. The same release runs had passed earlier on the build of R13 at
commit 2465950, whose design and flow files are the same. The notes of the runs say what they left
out:

- DRC density rules, and the kit's extra rules, which the release of a design of over 10,000
  cells does not run.
- The inside of the SRAM macros in DRC and LVS (the kit's black boxes).
- Glitch power, since the activity comes from a simulation without cell delays.
- Equivalence with ``scan_en`` at 1, and the ``scan_out`` ports. The scan shift itself is covered
  by the project's scan flush simulation.
- Three mutants that survive the bench (``sram_ren`` stuck at 1, ``bin_count`` never reset, and the
  threshold load condition), with the reasons given in the verification document.

The figures of the release are those of R14, given side by side for the two levels in the README
and in the R14 record.
