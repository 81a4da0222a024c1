Run 023: compact derivative, first full layout and sign-off
===========================================================

The compact derivative (``GRADE=gemv_compact``, plan section Compact derivative) is the product's function,
the RTL with ECO 1's and ECO 2's patches, with revision B's spare modules, laid out afresh in a die of
18,360 um2 (79.65% of the released 23,051 um2). This is its first full layout, from the settings that the
plan fixed after the trials of run 022.

::

   make layout GRADE=gemv_compact NUM_THREADS=8                         (commit 2b63009)
   signoff run signoff/gemv_compact.toml -j 4 --record
   make signoff-checks GRADE=gemv_compact
   make equivalence GRADE=gemv_compact EQ_STAGE=4_place
   make equivalence GRADE=gemv_compact EQ_STAGE=final EQ_DIR=build/compact/equivalence_routed

``final.def`` sha256 ``79612b3d...``. The whole sign-off run ended in
``SIGNOFF PASS gemv_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``.

Layout
------

The flow ran from synthesis to the hand-off views in about 6 minutes on 8 threads. Placement held 61.7%
with +28.2 ps (ideal clocks). The spare stage placed 74 modules (66 for the cover, 8 by share, 962 cells).
The clock tree stage cut the core gate's enable off from the reset tree:

::

   cts: rst_n reaches u_power.u_gate_core._02_/B through input4454 (directly), 1 other loads behind rst_n_branch
   6_grt    SS   setup WNS     0.7 ps   hold WNS    31.4 ps      gcell edges over capacity 9, overflow 0
   [INFO GRT-9011] Tightest area (77.5, 59.3) (79.8, 61.6) um: 118% of what detailed routing can fill; 17.9% of the die is above 100%.
   detailed route: 29,728 / 35,040 / 3,119 / 1,410 / 1,014 / 329 / 204 / 144 / 145 ... 0 violations
   7_route  SS   setup WNS     7.2 ps   FF hold WNS    10.9 ps
   ECO: 201 nets routed again, router violations 0, wiring faults 0
   8_eco    SS   setup WNS     7.1 ps   FF hold WNS    15.0 ps

Routing took 4.1 ps of hold from the direct scan hops (15.0 to 10.9 ps at FF), and the routed round, which
in this grade repairs every path under the 15 ps margin, added hold buffers on them and routed them again.

.. figure:: ../doc/gemv_compact_units.png
   :width: 80%

   Cells by unit at placement, with the nine macros outlined and named (``make doc-picture
   GRADE=gemv_compact``, which also writes the small routed picture ``doc/gemv_compact_layout.png``).

.. figure:: ../doc/gemv_compact_congestion.png
   :width: 60%

   Routing congestion at global route: the open router's global route of ``6_grt.def`` with the flow's
   layers and adjustments (``make congestion-picture GRADE=gemv_compact``). The hub is the hot column; the
   macros show as full, since they block M1 to M4.

Sign-off
--------

::

   PASS  frozen       2 of 2 items passed        pin_order: 0 changes; ports: 0 changes
   PASS  goals        2 of 2 items passed        die_area_um2 18360 (at most 18440); bench_max_cycles_per_row 11.66
   PASS  slack        36 of 36 items passed
   PASS  ir           drop/VDD 1.1453 % (at most 3), 8.02 mV; drop/VSS 1.2229 %, 8.56 mV, at u_rob.u_rob_mem.u_macro
   PASS  drc          0 violations (39 of 192 windows)
   PASS  lvs          0 shorts, 0 of 52194 nets open
   PASS  equiv        6 of 6 items passed

Worst paths: setup at SS ``gen_lane[0].u_lane.stage_epoch[3]`` to ``u_dispatch.epoch_rows[18]`` (+19.7 ps);
at TT and FF ``rst_n`` into the core gate (+141.0 and +198.2 ps). Hold at FF (both modes) a scan hop from
``u_ingress.held_data[121]`` to ``held_data[178]`` (+14.6 ps). The ``rst_n`` path at SS, timed from the
final DEF and SPEF by OpenSTA, has +29.1 ps (revision B +10.1 ps in the same timing): the port buffer now
drives the enable gate directly, with no shared inverter or hold buffer on the way.

The arbitration loop and the read pipeline after routing (``scripts/loop_paths.tcl``, SS, extracted):

::

   arbitration loop               slack   48.2 ps  wire  117.0 um  13 cells
   grant to address register      slack   92.5 ps  wire  120.8 um  12 cells
   address register to SRAM       slack  574.9 ps  wire   13.8 um   4 cells
   SRAM to read register          slack  584.8 ps  wire    9.5 um   0 cells
   crossbar to operand register   slack  250.5 ps  wire  202.5 um   5 cells
   word index to activation select slack  21.1 ps  wire  133.2 um  13 cells

Own checks
----------

::

   vt_mix PASS: SLVT 0.00% of 51376 standard cells, at most 25%
   scan_chains PASS: 8 chains hold all 9312 flops, 1162 to 1165 long
   scan_shift PASS: a random stream passed through all 8 chains (longest 1165 flops)
   xprop PASS: final.v: w_ready and r_valid known from the first reset edge, scan_out from the end of reset
   full load        standard cells 18.1136 mW (sequential 6.3329, combinational 7.2033, clock 4.5774)
   idle             standard cells 0.1938 mW (sequential 0.0646, combinational 0.0193, clock 0.1100)
   idle_power_ratio PASS: idle 1.07% of full load, at most 15%
   PASS reach: largest 17.361 um (limit 19.7), scan_en_root4452 at (66.015, 2.295) um to module 15;
     median 9.315 um, p99 16.065 um; 50414 logic cells, 0 beyond reach
   spares PASS / spares self-test PASS
   layout check: 56 passed, 0 failed (4_place.def), and its self-test fails on each bad input
   equivalence (placed netlist against the patched RTL): EQUIVALENT in 19.5 s
   equivalence (routed netlist against the patched RTL): EQUIVALENT in 19.9 s

Against revision B
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Revision B (run 016)
     - Compact (run 023)
   * - Die, core area
     - 23,051.4 um2, 21,747.6 um2
     - 18,360.0 um2, 17,198.5 um2
   * - Starting, routed utilization
     - 46.0%, 52.0%
     - 58.2%, 66.5%
   * - Standard cells (taps and fill aside), cell area
     - 50,945, 8,264.5 um2
     - 51,376, 8,299.4 um2
   * - Wire length
     - 576,372 um
     - 560,848 um
   * - Worst setup, SS
     - +20.6 ps, a lane's multiply (``operand_act[2]`` to ``product[14]``)
     - +19.7 ps, a lane's epoch into the dispatcher (``stage_epoch[3]`` to ``epoch_rows[18]``)
   * - Worst hold, FF
     - +10.0 ps, scan hop out of ``spare_76_flop``
     - +14.6 ps, scan hop ``held_data[121]`` to ``held_data[178]``
   * - Arbitration loop, routed
     - +71.2 ps, 120.9 um
     - +48.2 ps, 117.0 um
   * - ``rst_n`` into the core gate, SS
     - +10.1 ps
     - +29.1 ps
   * - Static IR drop, VDD and VSS
     - 0.89%, 0.87%
     - 1.15%, 1.22%
   * - Sign-off ``power_mw``
     - 56.88 mW
     - 56.65 mW
   * - Standard cells, full load and idle (TT)
     - 18.32 mW, 0.236 mW (1.29%)
     - 18.11 mW, 0.194 mW (1.07%)
   * - Spare modules, reach
     - 88 (1,144 cells, 2.2%), 17.361 um
     - 74 (962 cells, 1.9%), 17.361 um (median 9.315 um)

The IR drop rose by 1.29 and 1.41 times, against the plan's 1.26, with its worst point at the ROB macro
(0.8 mW in 234 um2), whose region is now smaller. Loop and ``rst_n`` slacks are the project's OpenSTA
timing of the final DEF and SPEF at SS, not sign-off's.

Not run
-------

* No ``--release`` run on this layout here: release 1.5 (run 024) made it from a clean checkout, on the same
  ``final.def``, and it passed.
