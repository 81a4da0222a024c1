Run 013: release 1.1
====================

Release 1.1 is commit ``0a46e5a``. It adds the 1.2 GHz grade ``gemv_fast``
(run 012) beside the released ``gemv``, with no change to the RTL. The
shared scripts changed: the functional constraints take the period from
``CLOCK_PERIOD``, the floorplan can take frozen pins and a frozen hub edge,
the reports count the SLVT share, and the hand-off names its views after
the grade.

We cloned the commit into an empty folder beside the lock, with ``build/``
a link to an empty folder, and ran:

::

   make signoff NUM_THREADS=4 SIGNOFF_JOBS=6
   make signoff GRADE=gemv_fast NUM_THREADS=4 SIGNOFF_JOBS=6
   signoff run signoff/gemv_fast.toml --release -j 6 --out build/fast/signoff/release

Both layouts came out as before: ``gemv`` the same ``final.def`` as runs 007
and 011 (sha256 ``00b2467b...``), ``gemv_fast`` the same as run 012
(``8bbafb87...``, there built with 8 threads, here with 4). The grade's LEF,
Liberty views, netlist, SDC and scan chain order equal those of run 012, and
its abstract compares equal to the released one in outline and pins:

::

   compare_lef PASS: outline and pins equal; obstructions differ on 12 of 15 layers

gemv, whole sign-off in ``make signoff``
----------------------------------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  slack        36 of 36 items passed, 509 s
   PASS  drc          3 of 3 items passed, 925 s
   PASS  gatesim      24 of 24 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1128 s
   PASS  mutants      2 of 2 items passed, 1148 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=56.175 period_ns=0.893 setup_slack_ns=0.014315 hold_slack_ns=0.010466 ...
   SIGNOFF PASS gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   vt_mix PASS: SLVT 0.00% of 49481 standard cells, at most 25%
   scan_shift PASS: a random stream passed through all 8 chains (longest 1155 flops)
   idle_power_ratio PASS: idle 1.29% of full load, at most 15%
   9 passed, 0 failed        (bad-input self-tests, each seen to fail)

The figures equal run 011's.

gemv_fast, whole sign-off in ``make signoff GRADE=gemv_fast``
-------------------------------------------------------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 353 s
   PASS  bench        15 of 15 items passed, 573 s
   PASS  slack        36 of 36 items passed, 804 s
   PASS  ir           2 of 2 items passed, 1147 s
   PASS  drc          3 of 3 items passed, 1198 s
   PASS  gatesim      24 of 24 items passed, 1205 s
   PASS  mutants      2 of 2 items passed, 1314 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=60.111 period_ns=0.833 setup_slack_ns=0.029421 hold_slack_ns=0.012636 ...
   SIGNOFF PASS gemv_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's own checks that followed:

::

   vt_mix PASS: SLVT 7.57% of 49411 standard cells, at most 25%
   scan_chains PASS: 8 chains hold all 9238 flops, 1153 to 1156 long
   scan_shift PASS: a random stream passed through all 8 chains (longest 1156 flops)
   xprop PASS: .../fast/pnr/final.v: w_ready and r_valid known from the first reset edge, ...
   idle_power_ratio PASS: idle 1.75% of full load, at most 15%
   9 passed, 0 failed        (bad-input self-tests, each seen to fail)

The figures equal run 012's, and ``record`` now compares them with the
rows that run 012 wrote.

Release run
-----------

``signoff run signoff/gemv_fast.toml --release`` on the same checkout, which
holds the release bars and allows nothing open:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  slack        36 of 36 items passed, 335 s
   PASS  bench        15 of 15 items passed, 633 s
   PASS  power        3 of 3 items passed, 940 s
   PASS  drc          3 of 3 items passed, 993 s
   PASS  ir           2 of 2 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1119 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=60.111 period_ns=0.833 setup_slack_ns=0.029421 hold_slack_ns=0.012636 ...
   SIGNOFF PASS gemv_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run
----------------

* ``signoff run signoff/gemv.toml --release`` was not repeated for the
  released grade. Its whole sign-off run above passed with the same layout
  and figures as run 011, whose release run passed.
* The equivalence job on the routed netlists was not run; the proof stands
  on the placed netlists, with sign-off's ``equiv`` proving each routed
  netlist equal to its synthesized one.
* DRC ran on sign-off's draw of windows, antenna rules are not in the kit,
  and LVS is connectivity only, as in run 011.

Later commits change documents, the tool notes and a CI check of the
committed pin list, and none of the files that the layouts are built from.
