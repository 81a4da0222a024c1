Run 021: release 1.4
====================

Release 1.4 is commit ``6fa67e7``. It adds ECO 2 (``gemv_b_eco2``): bit 47 of ``r_data`` as the result's
sequence bit, made on revision B's routed layout in metal alone. ``rtl/``, ``tb/`` and ``model/`` are
unchanged; ECO 2 is ``eco/eco2_rtl.patch`` and ``eco/eco2_bench.patch`` on top of ECO 1's patches, and its
layout is one stage (``flow/eco2.tcl``) on revision B's routed database.

The commit was cloned into an empty folder beside the lock, with ``build/`` a link to an empty folder:

::

   make signoff GRADE=gemv_b_eco2 NUM_THREADS=4 SIGNOFF_JOBS=4
   signoff run signoff/gemv_b_eco2.toml --release -j 4 --out build/eco2/signoff/release
   make gds GRADE=gemv_fast NUM_THREADS=4
   make gds GRADE=gemv NUM_THREADS=4 && make gds GRADE=gemv_eco1 NUM_THREADS=4
   make signoff GRADE=gemv_b NUM_THREADS=4 SIGNOFF_JOBS=4
   make signoff GRADE=gemv NUM_THREADS=4 SIGNOFF_JOBS=4
   make signoff GRADE=gemv_fast NUM_THREADS=4 SIGNOFF_JOBS=4
   make signoff GRADE=gemv_eco1 NUM_THREADS=4 SIGNOFF_JOBS=4

At most two sign-off runs went side by side, after run 017 lost one of four to the out-of-memory killer.

Every layout came out as before:

==============  ============================  ======================
Level           ``final.def`` sha256          as in
==============  ============================  ======================
``gemv``        ``00b2467b...``               runs 007, 011, 013, 015, 017
``gemv_fast``   ``8bbafb87...``               runs 012, 013, 015, 017
ECO 1           ``0272ebf9...``               runs 014, 015, 017
revision B      ``c331d570...``               runs 016, 017
ECO 2           ``aee6d789...``               run 020
==============  ============================  ======================

ECO 2's hand-off views equal run 020's but for the GDS, whose write dates differ, and the mask list, whose
header names the folder.

Whole sign-off runs
-------------------

::

   gemv_b_eco2
   SIGNOFF PASS gemv_b_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... synth_cells=38150 ... power_mw=56.877 period_ns=0.893 setup_slack_ns=0.02056
   hold_slack_ns=0.01001 timed_endpoints=49573

   gemv_b_eco2 --release
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gemv_b_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

   gemv_b
   SIGNOFF PASS gemv_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

   gemv
   SIGNOFF PASS gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   gemv_fast
   SIGNOFF PASS gemv_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   gemv_eco1
   SIGNOFF PASS gemv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every run's ``record`` check passed: its figures lie within 2% of its recorded row.

The project's own checks (``make signoff-checks``, in each ``make signoff``) passed for ECO 2 and
revision B:

::

   gemv_b_eco2: vt_mix PASS, scan_chains PASS (1164 to 1167), scan_shift PASS, xprop PASS,
     idle_power_ratio PASS (1.29%), PASS used spares: 3 cells used in 1 module, 3 listed,
     PASS reach 17.361 um, spares PASS, spares self-test PASS, mask layers self-test PASS
   gemv_b: the same, with PASS used spares: 0 cells used in 0 modules, 0 listed

and for ``gemv``, ``gemv_fast`` and ECO 1 with their released figures:

::

   gemv:      scan_chains PASS (1154 to 1155), scan_shift PASS, xprop PASS, idle_power_ratio PASS (1.29%)
   gemv_fast: vt_mix PASS (SLVT 7.57% of 49411), scan_shift PASS, xprop PASS, idle_power_ratio PASS (1.75%)
   gemv_eco1: scan_chains PASS (1154 to 1155), scan_shift PASS, xprop PASS, idle_power_ratio PASS (1.29%)

``make ci`` on a clean clone of the documents' commit ``0b8565b`` with an empty ``HOME`` printed
``ci: 13 passed, 0 failed`` in 240 s.

Not repeated
------------

* ``--release`` runs of ``gemv``, ``gemv_fast``, ECO 1 and revision B: their whole runs passed with the
  same layouts, and their release runs passed in runs 011, 013, 015 and 017.
