Run 015: release 1.2
====================

Release 1.2 is commit ``6a5e9ea``. It adds ECO 1, even parity on
``r_data[46]``, made on the released 1.12 GHz layout (run 014), and changes
neither grade's RTL, bench, model or stage scripts. The Makefile gained the
ECO's build, the equivalence job's netlist variable and the CI's ECO step.

We cloned the commit into an empty folder beside the lock, with ``build/`` a
link to an empty folder, and ran the three levels side by side, the ECO once
the released layout was built:

::

   make signoff GRADE=gemv NUM_THREADS=4 SIGNOFF_JOBS=4
   make signoff GRADE=gemv_fast NUM_THREADS=4 SIGNOFF_JOBS=4
   make signoff GRADE=gemv_eco1 NUM_THREADS=4 SIGNOFF_JOBS=4
   signoff run signoff/gemv_eco1.toml --release -j 4 --out build/eco1/signoff/release

Every layout came out as before:

==============  ============================  ======================
Level           ``final.def`` sha256          as in
==============  ============================  ======================
``gemv``        ``00b2467b...``               runs 007, 011, 013
``gemv_fast``   ``8bbafb87...``               runs 012, 013
ECO 1           ``0272ebf9...``               run 014
==============  ============================  ======================

Whole sign-off runs
-------------------

::

   gemv
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  slack        36 of 36 items passed, 774 s
   PASS  bench        15 of 15 items passed, 833 s
   PASS  rtl          7 of 7 items passed, 1037 s
   PASS  gatesim      24 of 24 items passed, 1586 s
   PASS  drc          3 of 3 items passed, 1634 s
   PASS  mutants      2 of 2 items passed, 1791 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=56.175 period_ns=0.893 setup_slack_ns=0.014315 hold_slack_ns=0.010466 ...
   SIGNOFF PASS gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   gemv_fast
   PASS  slack        36 of 36 items passed, 701 s
   PASS  bench        15 of 15 items passed, 1030 s
   PASS  mutants      2 of 2 items passed, 1844 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=60.111 period_ns=0.833 setup_slack_ns=0.029421 hold_slack_ns=0.012636 ...
   SIGNOFF PASS gemv_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   gemv_eco1
   PASS  frozen       7 of 7 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  slack        36 of 36 items passed, 760 s
   PASS  bench        15 of 15 items passed, 1102 s
   PASS  rtl          7 of 7 items passed, 1143 s
   PASS  gatesim      24 of 24 items passed, 1502 s
   PASS  mutants      2 of 2 items passed, 1782 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=56.179 period_ns=0.893 setup_slack_ns=0.01284 hold_slack_ns=0.010464 ...
   SIGNOFF PASS gemv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of runs 011, 012 and 014, and ``record`` compared
each with its rows in ``runs/signoff.csv``.

The project's own checks that followed each run:

::

   gemv       vt_mix PASS: SLVT 0.00% of 49481 standard cells, at most 25%
              scan_chains PASS: 8 chains hold all 9238 flops, 1154 to 1155 long
              scan_shift PASS: a random stream passed through all 8 chains (longest 1155 flops)
              idle_power_ratio PASS: idle 1.29% of full load, at most 15%
              9 passed, 0 failed
   gemv_fast  vt_mix PASS: SLVT 7.57% of 49411 standard cells, at most 25%
              scan_chains PASS: 8 chains hold all 9238 flops, 1153 to 1156 long
              idle_power_ratio PASS: idle 1.75% of full load, at most 15%
              9 passed, 0 failed
   gemv_eco1  vt_mix PASS: SLVT 0.00% of 49524 standard cells, at most 25%
              scan_chains PASS: 8 chains hold all 9238 flops, 1154 to 1155 long
              scan_shift PASS: a random stream passed through all 8 chains (longest 1155 flops)
              idle_power_ratio PASS: idle 1.29% of full load, at most 15%
              9 passed, 0 failed

``xprop`` passed on each routed netlist. The hand-off views equal those of
runs 011, 013 and 014 but for the GDS files, which differ only in the write
dates of their library and structure records; ECO 1's scan chain order
equals the released one.

Release run of ECO 1
--------------------

``signoff run signoff/gemv_eco1.toml --release`` on the same checkout, which
holds the release bars and allows nothing open:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  frozen       7 of 7 items passed, 251 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  rtl          7 of 7 items passed, 673 s
   PASS  slack        36 of 36 items passed, 711 s
   PASS  bench        15 of 15 items passed, 832 s
   PASS  power        3 of 3 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  gatesim      24 of 24 items passed, 1529 s
   PASS  mutants      2 of 2 items passed, 1643 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gemv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Compare points left to random runs
----------------------------------

``points.txt`` of each ``rtl`` check lists the register next states that
rest on random runs: 858 of 9,238 for ``gemv``, 857 for ``gemv_fast`` and
872 for ECO 1, among them ``u_rob.r_data[46]`` and ``u_rob.skid_data[46]``.

What was not run
----------------

* ``signoff run signoff/gemv.toml --release`` and
  ``signoff run signoff/gemv_fast.toml --release`` were not repeated; their
  whole runs passed with the same layouts and figures as runs 011 and 013,
  whose release runs passed.
* The project's own equivalence job on the ECO's routed netlist was not
  repeated; it ended undecided in run 014, and the proof of the patched
  synthesis against the patched RTL stands with sign-off's ``equiv``.
* DRC ran on sign-off's draw of windows, antenna rules are not in the kit,
  and LVS is connectivity only, as in run 011.
