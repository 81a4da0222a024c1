Run 024: release 1.5
====================

Release 1.5 is commit ``49017ac``. It adds the compact derivative (``gemv_compact``, run 023) and changes
no released level's RTL, bench, model, settings or layout. The commit was cloned into an empty folder, and
the levels were built and signed off there:

::

   make gds GRADE=gemv NUM_THREADS=4          beside  make layout GRADE=gemv_compact NUM_THREADS=8
   make gds GRADE=gemv_fast NUM_THREADS=4     beside  make gds GRADE=gemv_b NUM_THREADS=4
   make signoff GRADE=gemv_compact NUM_THREADS=8
   signoff run signoff/gemv_compact.toml --release -j 4 --out build/compact/signoff/release
   make gds GRADE=gemv_eco1 NUM_THREADS=4     beside  make gds GRADE=gemv_b_eco2 NUM_THREADS=4
   make signoff GRADE=gemv_b, then gemv_fast, then gemv           (one chain)
   make signoff GRADE=gemv_eco1, then gemv_b_eco2                 (a second chain)

At most three sign-off runs went side by side. The folder of the first clone did not lie beside the lock,
so the whole runs of the derivative and of revision B read ``lock`` as not applicable; the lock was then
made visible to the clone, ``signoff lock`` passed (0 of 11 locked files missing or changed), and the
``--release`` run and the later whole runs compared it.

Every layout came out as before:

==================  ============================  ======================
Level               ``final.def`` sha256          as in
==================  ============================  ======================
``gemv``            ``00b2467b...``               runs 011 to 021
``gemv_fast``       ``8bbafb87...``               runs 012 to 021
ECO 1               ``0272ebf9...``               runs 014 to 021
revision B          ``c331d570...``               runs 016 to 021
ECO 2               ``aee6d789...``               runs 020, 021
compact derivative  ``79612b3d...``               run 023
==================  ============================  ======================

The derivative's hand-off views equal run 023's but for the GDS, whose write dates differ.

The compact derivative
----------------------

::

   SIGNOFF PASS gemv_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   vt_mix PASS / scan_chains PASS: 8 chains hold all 9312 flops, 1162 to 1165 long / scan_shift PASS
   xprop PASS / idle_power_ratio PASS: idle 1.07% of full load / spares PASS / checks self-test: every bad input fails

   signoff run signoff/gemv_compact.toml --release
   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed       die_area_um2 18360 (at most 18440), core_area_um2 17198 (17198 to 17199), cycles 11.66
   PASS  frozen       2 of 2 items passed       pin_order and ports as released
   SIGNOFF PASS gemv_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal run 023's: setup +19.7 ps at SS, +141.0 ps at TT, +198.2 ps at FF; hold +14.6 ps at FF;
IR 1.22%; 56.65 mW; 51,376 cells; 560,848 um of wire; 0 DRC violations.

The released levels
-------------------

Each released level's whole sign-off run and own checks (``make signoff GRADE=X`` in the same checkout)
were repeated on its rebuilt layout, and each ended in SIGNOFF PASS with the figures of its run:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Level
     - Whole sign-off run
     - Figures and own checks
   * - revision B
     - ``SIGNOFF PASS gemv_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``
     - setup +20.6 ps, hold +10.0 ps, 56.88 mW, IR 0.89%; own checks pass
   * - ``gemv_fast``
     - ``SIGNOFF PASS gemv_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - setup +29.4 ps, hold +12.6 ps, 60.11 mW, IR 0.95%; own checks pass
   * - ECO 1
     - ``SIGNOFF PASS gemv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - setup +12.8 ps, hold +10.5 ps, 56.18 mW, IR 0.89%; own checks pass
   * - ``gemv``
     - ``SIGNOFF PASS gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - setup +14.3 ps, hold +10.5 ps, 56.18 mW, IR 0.89%; own checks pass
   * - ECO 2
     - ``SIGNOFF PASS gemv_b_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - setup +20.6 ps, hold +10.0 ps, 56.88 mW, IR 0.89%; own checks pass (with the mask list)

Their ``--release`` runs were not repeated in this release; each passed in its own release (runs 011, 013,
015, 017 and 021) on the same ``final.def``.

Not run
-------

* The ``--release`` runs of the five released levels (above).
* Revision B's whole run here read ``lock`` as not applicable (see above); ``gemv``, ``gemv_fast``, ECO 1
  and ECO 2 compared it.
