Run 026: release 1.6
====================

Release 1.6 adds the low-power revision (``gemv_compact_lp``, run 025) and changes no released level's RTL,
bench, model or settings. Commit ``862ac82`` was cloned into an empty folder beside the lock, and
``signoff lock`` passed there (0 of 12 locked files missing or changed). The levels were built and signed
off in that clone:

::

   make gds GRADE=gemv_compact NUM_THREADS=4   beside  make layout GRADE=gemv_compact_lp NUM_THREADS=6
                                               beside  make gds GRADE=gemv NUM_THREADS=4
   make signoff GRADE=gemv_compact_lp NUM_THREADS=6, then
   signoff run signoff/gemv_compact_lp.toml --release -j 4 --out build/compact_lp/signoff/release
   make gds GRADE=gemv_fast, then gemv_eco1    beside  make gds GRADE=gemv_b, then gemv_b_eco2
   signoff run (whole) gemv_compact, gemv_b, gemv                  (one chain)
   signoff run (whole) gemv_b_eco2, gemv_eco1, gemv_fast           (a second chain)

Every layout came out as recorded:

======================  ============================  ======================
Level                   ``final.def`` sha256          as in
======================  ============================  ======================
``gemv``                ``00b2467b...``               runs 011 to 024
``gemv_fast``           ``8bbafb87...``               runs 012 to 024
ECO 1                   ``0272ebf9...``               runs 014 to 024
revision B              ``c331d570...``               runs 016 to 024
ECO 2                   ``aee6d789...``               runs 020 to 024
compact derivative      ``79612b3d...``               runs 023, 024
low-power revision      ``46c6164b...``               run 025
======================  ============================  ======================

Sign-off, each with ``lock`` judged (``PASS  lock  3 of 3 items passed``):

::

   SIGNOFF PASS gemv_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults   (whole)
   SIGNOFF PASS gemv_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS gemv_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv_b_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What failed on the way:

* ECO 2's first whole run failed 13 checks (``there is no file build/eco2/src/rtl/gemv_pkg.sv``), because
  the release script ran ``signoff run`` straight after ``make gds``, and ECO 2's metal-only build makes
  no copy of its patched sources and no synthesis. ``make eco-sources syn GRADE=gemv_b_eco2`` made them
  (the layout was not touched) and the whole run was repeated; ``make signoff`` makes them itself.
* The low-power revision's own checks stopped at the spare check's self-test:

  ::

     self-test: module 43 removed, the nearest to hold11149 (18.603 um): NOT caught by reach
     spares self-test FAIL

  The layout is right (every logic cell within 18.603 um of a whole module); the bad copy was not bad
  enough, since module 01 also reaches that cell within 19.7 um. The same self-test had failed on run
  025's layout in the working checkout and was missed there. Commit ``287f874`` removes every module within
  reach of the farthest cell; the self-tests of revision B, ECO 2, the compact derivative and the
  revision all pass with it. The clone was moved to ``287f874`` (``scripts/spares.py`` and documents only)
  and ``make signoff-checks GRADE=gemv_compact_lp`` ran again there and passed in full:

  ::

     idle_power_ratio PASS: idle 1.19% of full load, at most 15%, full load at most 16.3 mW, idle at most 0.194 mW
     self-test: modules 01, 43 removed, every one within 19.7 um of hold11149 (nearest 43 at 18.603 um): FAIL from reach
     spares self-test PASS
     Verdict: EQUIVALENT (exit 0)      (make equivalence-revision)

  with the Vt mix, the scan chains and their shift simulation, the four-state run and the ten cases of
  the checks' self-test (the new standard-cell bound among them) passing as in run 025.

Release 1.6 is therefore commit ``287f874``. The own checks of the six earlier levels were not repeated;
each passed in its own release on the same ``final.def``.
