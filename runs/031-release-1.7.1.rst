Run 031: release 1.7.1
======================

Release 1.7.1 changes no layout. It replaces the parity-protected derivative's undecided flat proof by
the module-by-module proof (run 029), settles the result skid entry by a formal proof and an assertion in
the derivative's ROB (run 030), and explains the setup drop at the result port (run 027e). Commit
``44889a6`` was cloned into an empty folder beside the lock, and ``signoff lock`` passed there (0 of 13
locked files missing or changed). The levels were built and signed off in that clone, with an empty
HOME:

::

   make gds GRADE=gemv_compact NUM_THREADS=4          beside  make gds GRADE=gemv NUM_THREADS=4
   make gds GRADE=gemv_compact_lp NUM_THREADS=6
   make layout GRADE=gemv_ras NUM_THREADS=8           beside  make gds GRADE=gemv_fast, then gemv_eco1
   make gds GRADE=gemv_b, then gemv_b_eco2 (NUM_THREADS=4)
   make signoff GRADE=gemv_ras NUM_THREADS=8 CHECKS_THREADS=4 SIGNOFF_JOBS=4
   signoff run signoff/gemv_ras.toml --release -j 4 --out build/ras/signoff/release
   make eco-sources syn GRADE=gemv_b_eco2; make eco-sources syn GRADE=gemv_eco1
   signoff run (whole) gemv_compact_lp, gemv_compact, gemv_b, gemv      (one chain)
   signoff run (whole) gemv_b_eco2, gemv_eco1                           (a second chain)
   signoff run (whole) gemv_b_eco2, then gemv_fast                      (after the derivative's runs)

Every layout came out as released (the rebuild took 30 minutes):

======================  ============================  ======================
Level                   ``final.def`` sha256          as in
======================  ============================  ======================
``gemv``                ``00b2467b...``               runs 011 to 028
``gemv_fast``           ``8bbafb87...``               runs 012 to 028
ECO 1                   ``0272ebf9...``               runs 014 to 028
revision B              ``c331d570...``               runs 016 to 028
ECO 2                   ``aee6d789...``               runs 020 to 028
compact derivative      ``79612b3d...``               runs 023 to 028
low-power revision      ``46c6164b...``               runs 025 to 028
parity-protected        ``7fe31e53...``               runs 027, 028
======================  ============================  ======================

The derivative's synthesis ran again, since its ROB gained an assertion, and wrote the same netlist, so
no layout stage ran again.

Sign-off, each with ``lock`` judged (``PASS  lock  3 of 3 items passed``):

::

   SIGNOFF PASS gemv_ras: 31 passed; not applicable: antenna, rebuilt, levels              (whole)
   SIGNOFF PASS gemv_ras: 31 passed; not applicable: antenna, rebuilt, levels              (--release)
   SIGNOFF PASS gemv_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv_b_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults  (second run)
   SIGNOFF PASS gemv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the derivative's whole and release runs ``faults`` caught all 70 planted changes (1,126 s and
1,073 s) and ``record`` compared its 19 items with run 027's row (``PASS  record  19 of 19 items passed``), with the same figures:
``power_mw=48.129``, ``setup_slack_ns=0.012467``, ``hold_slack_ns=0.015286``, ``bench_cycles_per_row=9.94``.

ECO 2's first whole run in the clone did not finish: with three whole runs side by side, the kernel
stopped its sign-off process for memory (exit 137, 8.4 GB resident) after seven checks had passed, while
the derivative's ``faults`` check was building its copies. That run judged nothing of the design. It was
repeated after the derivative's runs, with two runs side by side, and passed; the second chain was
stopped after ECO 1 so that ``gemv_fast`` also ran then.

``make signoff GRADE=gemv_ras`` then ran the project's own checks and exited 0:

.. code-block:: text

   vt_mix PASS: SLVT 0.00% of 39090 standard cells, at most 25%
   vt_mix PASS: SLVT 0.00% of 50576 standard cells, at most 25%
   scan_chains PASS: 8 chains hold all 9377 flops, 1171 to 1173 long
   scan_shift PASS: a random stream passed through all 8 chains (longest 1173 flops)
   xprop PASS: ... w_ready and r_valid known from the first reset edge, scan_out from the end of reset
   idle_power_ratio PASS: idle 1.19% of full load, at most 15%   (16.5438 mW full, 0.1967 mW idle)
   checks self-test: 10 passed, 0 failed (each faulty input fails)
   spares PASS (74 modules, reach 17.820 um) and spares self-test PASS
   text check PASS
   module proof PASS: 21 units
   module proof self-test PASS: the planted term is found
   skid_proof: successful proof by k-induction; skid_reach: every cover reached
   skid-proof-selftest: PASS, the proof fails on the planted credit

Nothing was skipped. The whole runs of all seven earlier levels were repeated in the same clone; their own
checks were not.
