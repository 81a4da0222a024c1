Run 017: release 1.3
====================

Release 1.3 is commit ``f0b12c3``. It adds revision B (``gemv_b``): ECO 1's function built afresh into
the released outline and pins, with 88 spare-cell modules. The released RTL, bench, model and the
released levels' layouts are unchanged; the stage scripts gained the spare stage and the clock tree
step that serve only revision B.

The commit was cloned into an empty folder beside the lock, with ``build/`` a link to an empty folder, and
the four levels ran there, ECO 1 once the released layout was built:

::

   make signoff GRADE=gemv_b NUM_THREADS=4 SIGNOFF_JOBS=4
   make signoff GRADE=gemv NUM_THREADS=4 SIGNOFF_JOBS=4
   make signoff GRADE=gemv_fast NUM_THREADS=4 SIGNOFF_JOBS=4
   make signoff GRADE=gemv_eco1 NUM_THREADS=4 SIGNOFF_JOBS=4
   signoff run signoff/gemv_b.toml --release -j 4 --out build/revb/signoff/release

The first run of ECO 1's ``make signoff`` was stopped by the machine's out-of-memory killer in its
sign-off step, with four sign-off runs side by side (47 GB); its layout had been built. It was started
again once the other levels' runs had ended.

Every layout came out as before:

==============  ============================  ======================
Level           ``final.def`` sha256          as in
==============  ============================  ======================
``gemv``        ``00b2467b...``               runs 007, 011, 013, 015
``gemv_fast``   ``8bbafb87...``               runs 012, 013, 015
ECO 1           ``0272ebf9...``               runs 014, 015
revision B      ``c331d570...``               run 016
==============  ============================  ======================

Whole sign-off runs
-------------------

::

   gemv_b
   PASS  frozen       4 of 4 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  slack        36 of 36 items passed, 937 s
   PASS  rtl          7 of 7 items passed, 1264 s
   PASS  bench        15 of 15 items passed, 1265 s
   PASS  drc          3 of 3 items passed, 1908 s
   PASS  gatesim      24 of 24 items passed, 1944 s
   PASS  mutants      2 of 2 items passed, 2078 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=38375 cell_area_um2=8264.5 power_mw=56.876 period_ns=0.893
   setup_slack_ns=0.020561 hold_slack_ns=0.01001 timed_endpoints=49571 ...
   SIGNOFF PASS gemv_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

   gemv
   figures: ... power_mw=56.175 period_ns=0.893 setup_slack_ns=0.014315 ...
   SIGNOFF PASS gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   gemv_fast
   figures: ... power_mw=60.111 period_ns=0.833 setup_slack_ns=0.029421 ...
   SIGNOFF PASS gemv_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   gemv_eco1 (second start)
   figures: ... power_mw=56.179 period_ns=0.893 setup_slack_ns=0.01284 ...
   SIGNOFF PASS gemv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of runs 011, 012, 014 and 016, and ``record`` compared each with its row in
``runs/signoff.csv`` (revision B's row was written in run 016, so its ``record`` now passes where run 016
had none to compare).

The project's own checks that followed each run:

::

   gemv_b     vt_mix PASS: SLVT 0.00% of 50945 standard cells, at most 25%
              scan_chains PASS: 8 chains hold all 9326 flops, 1164 to 1167 long
              scan_shift PASS: a random stream passed through all 8 chains (longest 1167 flops)
              idle_power_ratio PASS: idle 1.29% of full load, at most 15%
              PASS reach: largest 17.361 um (limit 19.7), scan_en_root4871 at (66.015, 2.295) um to
                module 39; median 9.261 um, p99 16.065 um; 49801 logic cells, 0 beyond reach
              spares PASS, spares self-test PASS
              9 passed, 0 failed
   gemv       vt_mix PASS: SLVT 0.00% of 49481 standard cells, at most 25%
              scan_chains PASS: 8 chains hold all 9238 flops, 1154 to 1155 long
              idle_power_ratio PASS: idle 1.29% of full load, at most 15%
              9 passed, 0 failed
   gemv_fast  vt_mix PASS: SLVT 7.57% of 49411 standard cells, at most 25%
              scan_chains PASS: 8 chains hold all 9238 flops, 1153 to 1156 long
              idle_power_ratio PASS: idle 1.75% of full load, at most 15%
              9 passed, 0 failed
   gemv_eco1  vt_mix PASS: SLVT 0.00% of 49524 standard cells, at most 25%
              scan_chains PASS: 8 chains hold all 9238 flops, 1154 to 1155 long
              idle_power_ratio PASS: idle 1.29% of full load, at most 15%
              9 passed, 0 failed

``xprop`` passed on each routed netlist. Revision B's hand-off views equal those of run 016 but for the
GDS, which differs only in the write dates of its library and structure records (the two files hash
alike with those dates zeroed); its spare list equals ``doc/gemv_b_spares.txt``.

Release run of revision B
-------------------------

``signoff run signoff/gemv_b.toml --release`` on the same checkout, which holds the release bars and
allows nothing open:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 189 s
   PASS  lvs          7 of 7 items passed, 270 s
   PASS  equiv        6 of 6 items passed, 421 s
   PASS  slack        36 of 36 items passed, 432 s
   PASS  bench        15 of 15 items passed, 826 s
   PASS  rtl          7 of 7 items passed, 1057 s
   PASS  power        3 of 3 items passed, 1250 s
   PASS  ir           2 of 2 items passed, 1394 s
   PASS  gatesim      24 of 24 items passed, 1585 s
   PASS  drc          3 of 3 items passed, 1593 s
   PASS  mutants      2 of 2 items passed, 1747 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gemv_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Compare points left to random runs
----------------------------------

``points.txt`` of revision B's ``rtl`` check lists 817 of its 9,334 register next states as resting on
random runs, among them ``u_rob.r_data[46]`` and ``u_rob.skid_data[46]`` and no spare flop.

What was not run
----------------

* ``--release`` runs of ``gemv``, ``gemv_fast`` and ECO 1 were not repeated; their whole runs passed with
  the same layouts and figures as runs 013 and 015, whose release runs passed.
* The project's own equivalence job on the released routed netlist was run once more in the working tree
  before this release and again ended undecided (the search spent its share at 1,257 s), as listed in
  the README. Revision B's placed and routed netlists were proved in run 016, not again here.
* DRC ran on sign-off's draw of windows, antenna rules are not in the kit, and LVS is connectivity only,
  as in run 011.
* No metal-only fix was rehearsed on revision B's spares.
