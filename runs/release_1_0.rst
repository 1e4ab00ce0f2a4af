Release 1.0
===========

Release 1.0 was judged by ``signoff run --release`` on each level, at commit 2465950. The runs read
the build of R13 (a clean ``make signoff`` of commit 158b2df), whose design, flow and constraint
files are those of 2465950. Commit 2465950 adds the R13 figures to ``runs/signoff.csv`` and has an
empty ``signoff/pending``. Later commits on main change only documents and run records. The same
files were built again from a clean checkout in R14, which signed both levels off (record "Clean
make signoff: both levels signed off").

The release bars add the record check, which compares the main figures with
``runs/signoff.csv``, and refuse any open item. The runs gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr_eco: 31 passed; not applicable: rebuilt, levels, faults

Each run took about 8 minutes with ``-j 7``. The ECO's run also passes its
``frozen`` check against the frozen level's ports, pins, pin order, outline and TopMetal1 grid. Their notes say what they left out:

- DRC density rules, and the kit's extra rules, which the release of a design of over 10,000
  cells does not run.
- The inside of the SRAM macros in DRC and LVS (the kit's black boxes).
- Glitch power, since the activity comes from a simulation without cell delays.
- Equivalence with ``scan_en`` at 1, and the ``scan_out`` ports. The scan shift itself is covered
  by the project's scan flush simulation.
- Three mutants that survive the bench (``sram_ren`` stuck at 1, ``bin_count`` never reset, and the
  threshold load condition), with the reasons given in the verification document.

The figures of the release are those of R14, given side by side for the two levels in the README.
