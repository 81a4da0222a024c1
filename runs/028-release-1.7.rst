Run 028: release 1.7
====================

Release 1.7 adds the parity-protected derivative (``gemv_ras``, run 027) and changes no released level's
RTL, bench, model or settings. Commit ``b3afe60`` was cloned into an empty folder beside the lock, and
``signoff lock`` passed there (0 of 13 locked files missing or changed). The levels were built and signed
off in that clone, with an empty HOME:

::

   make gds GRADE=gemv_compact NUM_THREADS=4          beside  make gds GRADE=gemv NUM_THREADS=4
   make gds GRADE=gemv_compact_lp NUM_THREADS=6
   make layout GRADE=gemv_ras NUM_THREADS=8           beside  make gds GRADE=gemv_fast, then gemv_eco1
   make gds GRADE=gemv_b, then gemv_b_eco2 (NUM_THREADS=4)
   make signoff GRADE=gemv_ras NUM_THREADS=8 CHECKS_THREADS=4 SIGNOFF_JOBS=4
   signoff run signoff/gemv_ras.toml --release -j 4 --out build/ras/signoff/release
   make eco-sources syn GRADE=gemv_b_eco2; make eco-sources syn GRADE=gemv_eco1
   signoff run (whole) gemv_compact_lp, gemv_compact, gemv_b, gemv      (one chain)
   signoff run (whole) gemv_b_eco2, gemv_eco1, gemv_fast                (a second chain)

Every layout came out as recorded:

======================  ============================  ======================
Level                   ``final.def`` sha256          as in
======================  ============================  ======================
``gemv``                ``00b2467b...``               runs 011 to 026
``gemv_fast``           ``8bbafb87...``               runs 012 to 026
ECO 1                   ``0272ebf9...``               runs 014 to 026
revision B              ``c331d570...``               runs 016 to 026
ECO 2                   ``aee6d789...``               runs 020 to 026
compact derivative      ``79612b3d...``               runs 023 to 026
low-power revision      ``46c6164b...``               runs 025, 026
parity-protected        ``7fe31e53...``               run 027
======================  ============================  ======================

The parity-protected derivative's layout, made at 8 threads, is the same as run 027's although
``flow/settings_ras.tcl`` changed its planned start after that run (commit ``37d130b``); the value only
sizes a reported core.

Sign-off, each with ``lock`` judged (``PASS  lock  3 of 3 items passed``):

::

   SIGNOFF PASS gemv_ras: 31 passed; not applicable: antenna, rebuilt, levels              (whole)
   SIGNOFF PASS gemv_ras: 31 passed; not applicable: antenna, rebuilt, levels              (--release)
   SIGNOFF PASS gemv_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv_b_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the derivative's two runs ``faults`` caught all 70 planted changes (1,133 s and 1,313 s) and
``record`` compared its 19 items with run 027's row (``PASS  record  19 of 19 items passed``), with the
same figures: ``power_mw=48.129``, ``setup_slack_ns=0.012467``, ``hold_slack_ns=0.015286``,
``bench_cycles_per_row=9.94``. Nothing failed on the way; the ECO levels' patched sources and synthesis
were made before their whole runs, as run 026 found they must be.

The parity-protected derivative's own checks (``make signoff`` runs them after the whole run):

::

   vt_mix PASS: SLVT 0.00% of 39090 standard cells, at most 25%
   vt_mix PASS: SLVT 0.00% of 50576 standard cells, at most 25%
   scan_chains PASS: 8 chains hold all 9377 flops, 1171 to 1173 long
   scan_shift PASS: a random stream passed through all 8 chains (longest 1173 flops)
   xprop PASS: .../build/ras/pnr/final.v: w_ready and r_valid known from the first reset edge, scan_out
     from the end of reset, over 180 cycles and 3 results
   idle_power_ratio PASS: idle 1.19% of full load, at most 15%
   ok (10 of 10 cases of the checks' self-test, each failing as it should)
   PASS reach: largest 17.820 um (limit 19.7), load_slew4577 at (68.256, 2.295) um to module 46
   spares PASS
   spares self-test PASS
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... ladder left out: no stage is read   (make equivalence-revision)

The proof against the low-power revision ended undecided (1,374 s), as in run 027, and ``make signoff``
therefore exited with 2 after every other own check had passed; it stays open (run 027, Own checks).

Release 1.7 is therefore commit ``b3afe60``. The own checks of the seven earlier levels were not repeated;
each passed in its own release on the same ``final.def``. Commit ``c2e27ef``, after the release, changes
only the parity-protected derivative's own proof copy (``Makefile`` and ``scripts/narrow_macros.py``; run
027, Own checks); no layout, sign-off input or check of a released level depends on it.
