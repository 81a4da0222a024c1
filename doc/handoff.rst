Cloudberry-GEMV hand-off report
===============================

``gemv`` release 1.0 is one flat ASAP7 hard macro at 893 ps, built from commit ``9e548a1``. Every figure
below comes from the release run (run 011 in the run table): ``make signoff`` on a clean checkout of that
commit, which rebuilt the layout, ran the whole sign-off command and the project's own checks, followed by
``signoff run signoff/gemv.toml --release``. Figures that involve the two SRAM macros rest on their
typical-only models and are estimates. The views and how to use them are in the integration notes. The
1.2 GHz grade, ``gemv_fast``, ECO 1, revision B, ECO 2 and the compact derivative have sections of their
own below, with the same figures from their runs.

Timing
------

Slack at each corner with 5% OCV (10% on the SRAM arcs), 27 ps setup and 8 ps hold uncertainty, and the
port budgets counted from the port registers' mean clock arrival:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func`` (893 ps)
     - +14.3
     - +130.1
     - +192.2
   * - hold, ``func``
     - +24.9
     - +18.7
     - +10.5
   * - setup, ``shift`` (5 ns)
     - +1,902.7
     - +2,220.2
     - +2,397.0
   * - hold, ``shift``
     - +24.9
     - +18.7
     - +10.5

The worst paths:

* Setup, ``func``, SS: ``rst_n`` to the core clock gate's enable (``u_power.u_gate_core``), +14.3 ps. The
  gate sits at the clock root, about 250 ps ahead of the mean arrival from which the port budget counts.
* Setup between registers, ``func``, SS: a lane's staged word to the hub's activation select
  (``gen_lane[2]`` to ``u_slice.lane_act[69]``), +18.3 ps in the flow's own timing (``make worst-paths``).
* Hold, both modes, FF: a scan hop from ``gen_lane[1].u_lane.operand_act[14]`` to
  ``u_slice.slice[2173]``, +10.5 ps. Nine of the ten worst hold paths are direct Q to SI hops, mostly
  between units and set by the skew between gated clock branches; the tenth is a bank's write data into
  its SRAM (+11.6 ps).
* Setup, ``shift``, SS: ``scan_en`` to the input stage's held data, +1,902.7 ps.

Clock insertion delay to the registers is 299.5 ps at SS, 216.8 ps at TT and 171.1 ps at FF, with
31.4 ps of skew and 33.5 ps of slew at TT. The 352 port registers of ``func`` lie within 15.4 ps (SS),
12.2 ps (TT) and 9.2 ps (FF) of their mean arrival, against 44.65 ps allowed.

Power, rate and Vt
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Release run
   * - Vt mix (cells)
     - 0% SLVT, 40.6% LVT, 59.4% RVT
   * - Total power, sustained workload
     - 56.2 mW at TT (38.6 mW in the SRAM macros, estimate; clock 4.4 mW, leakage 1.2 mW)
   * - Idle power ratio
     - 1.29%: standard cells draw 0.227 mW idle against 17.62 mW in the sustained workload (``workload``
       run, TT, routed netlist with its extracted parasitics, SRAMs left out)
   * - Static IR drop
     - VDD 0.89% (6.2 mV), VSS 0.87% (6.1 mV), from the M9 pins, at the workload's power with 1.2 mW for
       each bank macro and 0.8 mW for the ROB macro
   * - Cycles per row
     - 9.94 (``workload``, 8 lanes), 9.94 (``sustained6``, 6 lanes), 11.66 (``tokens3``, tokens of 3 rows,
       the worst); the other nine bench runs measure function only
   * - Rows per second at 1.12 GHz
     - 112.7 million in the sustained runs, 96.1 million at the worst

Area
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Release run
   * - Die
     - 172.476 x 133.650 um (23,051 um2)
   * - Core
     - 168.156 x 129.330 um (21,748 um2), 1.300:1
   * - Cells
     - 49,481 standard cells routed (taps and fill aside), 38,143 after synthesis, 9,238 flops
   * - Macros
     - 8 fakeram7_256x32 and 1 fakeregfile_64x64, 3,043 um2
   * - Utilization
     - 46.0% at the floorplan, 51.7% routed

1.2 GHz grade
-------------

``gemv_fast`` is the same RTL, outline and pins closed at 833 ps. Its figures come from run 012: the layout
of ``make layout GRADE=gemv_fast`` (``final.def`` sha256 ``8bbafb87...``), its whole sign-off run, which
ended in SIGNOFF PASS, and ``make signoff-checks GRADE=gemv_fast``. Release 1.1 (commit ``0a46e5a``, run
013) rebuilt the same layout from a clean checkout, and its whole sign-off run, its own checks and
``signoff run signoff/gemv_fast.toml --release`` ended in SIGNOFF PASS with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func`` (833 ps)
     - +29.4
     - +136.9
     - +186.4
   * - hold, ``func``
     - +32.3
     - +21.4
     - +12.6
   * - setup, ``shift`` (5 ns)
     - +2,052.7
     - +2,340.8
     - +2,503.0
   * - hold, ``shift``
     - +32.3
     - +21.4
     - +12.6

* Setup, ``func``, SS: a lane's multiplier (``gen_lane[5]``, ``operand_act[1]`` to ``product[14]``),
  +29.4 ps, then ``r_ready`` into the ROB's output register and credit count, +33.7 ps. The ``rst_n`` path
  into the core clock gate, the released grade's worst, has +43.4 ps in the flow's timing.
* Hold, both modes, FF: ``gen_lane[2].u_lane.hold_row[13]`` to ``gen_lane[3].u_lane.accumulator[22]``,
  +12.6 ps, and register hops in the slices and the dispatcher within 0.6 ps of it.
* Setup, ``shift``, SS: ``scan_en`` to lane 0's clock gate, +2,052.7 ps.

Clock insertion delay to the registers is 260.2 ps at SS, 193.0 ps at TT and 157.0 ps at FF, with 32.3 ps
of skew and 32.7 ps of slew at TT. The 351 port registers of ``func`` lie within 16.8 ps (SS), 14.2 ps
(TT) and 15.6 ps (FF) of their mean arrival, against 41.65 ps allowed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run 012
   * - Vt mix (cells)
     - 7.57% SLVT (1,030 clock tree buffers, 1,141 repair buffers, 1,570 logic cells), the rest LVT and RVT
   * - Total power, sustained workload
     - 60.1 mW at TT (41.4 mW in the SRAM macros, estimate; clock 4.5 mW, leakage 1.3 mW)
   * - Idle power ratio
     - 1.75%: standard cells draw 0.328 mW idle against 18.68 mW in the sustained workload (TT, routed
       netlist with its extracted parasitics, SRAMs left out)
   * - Static IR drop
     - VDD 0.95% (6.7 mV), VSS 0.93% (6.5 mV), with 1.29 mW for each bank macro and 0.86 mW for the ROB
       macro
   * - Cycles per row
     - 9.94 (``workload`` and ``sustained6``), 11.66 (``tokens3``, the worst), as at 893 ps
   * - Rows per second at 1.2 GHz
     - 120.8 million in the sustained runs, 102.9 million at the worst
   * - Cells
     - 49,411 routed (taps and fill aside), 38,562 after synthesis, 9,238 flops; 51.3% utilization routed
   * - Scan
     - 8 chains of 1,153 to 1,156 flops; the shift simulation passes through every chain
   * - Equivalence
     - placed netlist proved equal to the RTL with the released job

ECO 1
-----

ECO 1 is the 1.12 GHz macro with ``r_data[46]`` as the even parity of the other 63 bits, made on the
released layout. Its figures come from run 014: ``make layout GRADE=gemv_eco1`` (``final.def`` sha256
``0272ebf9...``, the same at 4 and 8 threads), its whole sign-off run, which ended in SIGNOFF PASS, and
``make signoff-checks GRADE=gemv_eco1``. Release 1.2 (commit ``6a5e9ea``, run 015) rebuilt the same
layout from a clean checkout, and its whole sign-off run, its own checks and
``signoff run signoff/gemv_eco1.toml --release`` ended in SIGNOFF PASS with the same figures. The ECO adds 46 cells in former fill sites, next to the ROB
memory's read pins, and takes 3 away, so it changes the base layers as well as the metal: it is not a
metal-only change. The released layout has no spare cells.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frozen figure (against the released ``final.def``)
     - Run 014
   * - cells added
     - 46 (18 full adders, 21 two-input XOR and XNOR gates, 6 AND-OR gates, 1 inverter), goal 45 to 50
   * - cells removed
     - 3 (the tie cell of ``skid_data[46]``, an inverter and an AO32 of ``r_data[46]``), goal 1 to 3
   * - cells resized, cells moved
     - 0 and 0, goal 0
   * - nets routed again
     - 372 (124 with changed pins, and neighbours), goal 124 to 400
   * - placement, pins, pin order, outline, clock tree, ports
     - unchanged, but for the three removed cells

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func`` (893 ps)
     - +12.8
     - +130.6
     - +191.9
   * - hold, ``func``
     - +24.8
     - +18.7
     - +10.5
   * - setup, ``shift`` (5 ns)
     - +1,901.5
     - +2,220.9
     - +2,396.8
   * - hold, ``shift``
     - +24.8
     - +18.7
     - +10.5

* Setup, ``func``, SS: ``rst_n`` to the core clock gate's enable, +12.8 ps (released +14.3 ps). The
  ECO's own paths: ``r_data[46]`` D +75.4 ps (bit 45: +76.5 ps), ``skid_data[46]`` D +158.8 ps from the
  tag, ``r_data[46]`` to its port +252.8 ps (bit 45: +260.4 ps).
* Hold, FF: as released, a scan hop in the slices at +10.5 ps. The ECO's own paths: ``r_data[46]`` D
  +41.4 ps, ``skid_data[46]`` D +155.8 ps.

Clock insertion delay is 299.4 ps at SS with 31.4 ps of skew and 33.5 ps of slew at TT, as released. The
352 port registers of ``func`` lie within 16.0 ps of their mean arrival at SS (released 15.4 ps), 12.7 ps at
TT and 9.6 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run 014
   * - Vt mix (cells)
     - 0% SLVT, 40.6% LVT, 59.4% RVT
   * - Total power, sustained workload
     - 56.2 mW at TT (38.6 mW in the SRAM macros, estimate), as released
   * - Idle power ratio
     - 1.29%: standard cells draw 0.227 mW idle against 17.63 mW in the sustained workload (TT, routed
       netlist with its extracted parasitics, SRAMs left out), as released
   * - Static IR drop
     - VDD 0.89% (6.2 mV), VSS 0.87% (6.1 mV)
   * - Cycles per row
     - 9.94 (``workload`` and ``sustained6``), 11.66 (``tokens3``, the worst)
   * - Cells
     - 49,524 routed (taps and fill aside), 38,375 after synthesis of the patched RTL, 9,238 flops;
       51.7% utilization
   * - Scan
     - 8 chains of 1,154 to 1,155 flops, the same order as released; the shift simulation passes through
       every chain of the ECO's netlist
   * - Four-state run
     - passes on the ECO's routed netlist
   * - DRC and LVS
     - 0 violations on 51 of 252 windows; 0 shorts, 0 of 51,124 nets open
   * - Equivalence
     - sign-off's ``equiv``: routed netlist equal to the patched RTL's synthesis in full. The project's job:
       the patched synthesis equal to the patched RTL; undecided on the routed netlist
   * - Bench
     - 12 runs pass on the patched RTL and, in ``gatesim``, on both of the ECO's netlists; bit 46 and
       bit 47 are checked in every cycle after reset
   * - Coverage, mutants
     - 100% of lines and branches; 28 of 30 and 19 of 20 caught, the survivors 11, 27 and 105 as released

Revision B
----------

Revision B (``gemv_b``) is the 1.12 GHz macro with ECO 1's function built afresh, from synthesis of the
patched RTL through routing, into the released outline, pins, macro places, power grid and clock
structure, and with 88 spare-cell modules for later metal-only fixes. Its figures come from run 016:
``make layout GRADE=gemv_b`` (``final.def`` sha256 ``c331d570...``), its whole sign-off run with
``--record``, which ended in SIGNOFF PASS (29 passed), and ``make signoff-checks GRADE=gemv_b``. Release
1.3 (commit ``f0b12c3``, run 017) rebuilt the same layout from a clean checkout, and its whole sign-off
run (30 passed, with ``record``), its own checks and ``signoff run signoff/gemv_b.toml --release`` ended
in SIGNOFF PASS with the same figures. Its synthesis equals ECO 1's netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func`` (893 ps)
     - +20.6
     - +133.9
     - +192.0
   * - hold, ``func``
     - +25.7
     - +17.5
     - +10.0
   * - setup, ``shift`` (5 ns)
     - +2,053.0
     - +2,346.4
     - +2,506.4
   * - hold, ``shift``
     - +25.7
     - +17.5
     - +10.0

* Setup, ``func``, SS: a lane's 8x8 multiply, ``gen_lane[0].u_lane.operand_act[2]`` to ``product[14]``,
  +20.6 ps. The ``rst_n`` path into the core clock gate's enable, worst in ECO 1 at +12.8 ps, is worst at
  TT (+133.9 ps) and FF (+192.0 ps) and no longer at SS. Output setup: +150.9 ps to ``scan_out[1]``.
* Hold, FF: a scan hop from the spare flop ``spare_76_flop`` to ``gen_bank[6].u_bank.access_data[4]``,
  +10.0 ps. Output hold: +58.3 ps at ``r_data[23]``.

Clock insertion delay to the registers is 295.4 ps at SS, 214.1 ps at TT and 168.7 ps at FF (released
299.5, 216.8 and 171.1 ps), with 38.1 ps of skew and 33.2 ps of slew at TT. The 353 port registers of
``func`` lie within 11.9 ps of their mean arrival at SS, 8.7 ps at TT and 8.2 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run 016
   * - Frozen against the released layout
     - pins, pin order, outline and ports unchanged (sign-off's ``frozen``); LEF outline and pins equal to
       the released LEF (``compare_lef.py``), obstructions differ on 10 of 13 layers
   * - Spare cells
     - 88 modules of 13 cells (scan flop, 2 INVx2, BUFx4, NAND2, NOR2, AOI22, OAI22, AO22, XOR2, XNOR2,
       FAx1 and the module's own tie-low cell): 1,144 cells, 2.2% of the standard cells. Every logic cell
       has a module within 17.4 um (limit 19.7 um; median 9.3 um, 99th percentile 16.1 um), on average 2.9
       modules within reach
   * - Vt mix (cells)
     - 0% SLVT, 40.6% LVT, 59.4% RVT
   * - Total power, sustained workload
     - 56.9 mW at TT (38.6 mW in the SRAM macros, estimate), 0.7 mW above ECO 1, of which 0.5 mW in
       the clock network (4.92 against 4.41 mW: a new tree, which also clocks the 88 spare flops)
   * - Idle power ratio
     - 1.29%: standard cells draw 0.236 mW idle against 18.32 mW in the sustained workload (TT, routed
       netlist with its extracted parasitics, SRAMs left out)
   * - Static IR drop
     - VDD 0.89% (6.2 mV), VSS 0.87% (6.1 mV)
   * - Cycles per row
     - 9.94 (``workload`` and ``sustained6``), 11.66 (``tokens3``, the worst)
   * - Cells
     - 50,945 routed (taps and fill aside), among them 1,144 spares; 38,375 after synthesis; 9,238
       functional flops and 88 spare flops; 52.5% utilization
   * - Scan
     - 8 chains of 1,164 to 1,167 flops with the spare flops stitched in; the order is revision B's own.
       The shift simulation passes through every chain of the routed netlist
   * - Four-state run
     - passes on the routed netlist
   * - DRC and LVS
     - 0 violations on 51 of 252 windows; 0 shorts, 0 of 51,646 nets open
   * - Equivalence
     - sign-off's ``equiv``: routed netlist equal to the patched RTL's synthesis in full (9,334 of 9,334
       register next states). The project's job: the placed and the routed netlist equal to the patched
       RTL
   * - Bench
     - 12 runs pass on the patched RTL and, in ``gatesim``, on both netlists
   * - Coverage, mutants
     - 100% of lines and branches; 28 of 30 and 19 of 20 caught, the survivors 11, 27 and 105 as released

ECO 2
-----

ECO 2 (``gemv_b_eco2``) makes ``r_data[47]`` the sequence bit on revision B's routed layout in metal alone:
``spare_12_xnor`` forms the arriving word's bit from ``r_data[47]`` and ``skid_valid`` for the skid entry's
flop, ``spare_12_xor`` adds it to the tag half of the parity tree, and ``spare_12_ao22`` gives the output
register's ``AO32`` the select between the skid entry and the arriving word. Its figures come from run 020:
``make layout GRADE=gemv_b_eco2`` (``final.def`` sha256 ``aee6d789...``), its whole sign-off run with
``--record`` (SIGNOFF PASS, 29 passed) and ``make signoff-checks GRADE=gemv_b_eco2``. Release 1.4 (run
021) rebuilt the same layout from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func`` (893 ps)
     - +20.6
     - +134.7
     - +192.7
   * - hold, ``func``
     - +25.7
     - +17.5
     - +10.0
   * - setup, ``shift`` (5 ns)
     - +2,052.2
     - +2,347.2
     - +2,507.2
   * - hold, ``shift``
     - +25.7
     - +17.5
     - +10.0

The worst paths are revision B's: a lane's multiply at SS (+20.6 ps), ``rst_n`` into the core gate at TT and
FF, and the scan hop out of ``spare_76_flop`` for hold. The paths that the change touched, in the flow's
extracted timing (ps, setup at SS and hold at FF in ``func``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Through
     - setup, rev. B
     - setup, ECO 2
     - hold FF, rev. B
     - hold FF, ECO 2
   * - ``r_data[47]`` flop ``D``
     - +33.4
     - +34.8
     - +32.7
     - +55.2
   * - ``r_data[46]`` flop ``D``
     - +33.2
     - +34.9
     - +37.4
     - +37.5
   * - ``skid_data[46]`` flop ``D``
     - +162.2
     - +154.7
     - +134.8
     - +116.4
   * - ``skid_data[47]`` flop ``D``
     - tied
     - +564.2
     - tied
     - +54.9
   * - ``spare_12_xor`` into ``u_rob._1368_``
     - +163.2
     - +116.2
     - +148.3
     - +116.4
   * - port ``r_data[47]``
     - +221.4
     - +171.2
     - +47.0
     - +65.8

Clock insertion delay, skew, port skew (11.9 ps at SS), clock slew and the scan chains are revision B's,
since no cell or clock wire changed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run 020
   * - Frozen against revision B
     - base layers, clock tree, pins, pin order, outline and ports unchanged (sign-off's ``frozen``, no
       exception); 0 cells added, removed, moved or resized (goals); 13 nets changed their pins and were
       routed again, 15 as sign-off counts them
   * - Masks that differ from revision B
     - M2 to M6 and V1 to V5 (10 of 45 layers, ``scripts/mask_layers.py``); every base layer equal
   * - Spare cells
     - 3 cells of module 12 used (``spare_12_xnor``, ``spare_12_xor``, ``spare_12_ao22``); the 1,141 others
       tied and whole as before; 87 whole modules reach every logic cell within 19.656 um (limit 19.7 um),
       against 17.361 um with all 88
   * - Vt mix (cells)
     - 0% SLVT, 40.6% LVT, 59.4% RVT
   * - Total power, sustained workload
     - 56.9 mW at TT (38.6 mW in the SRAM macros, estimate), as revision B
   * - Idle power ratio
     - 1.29%: standard cells draw 0.236 mW idle against 18.33 mW in the sustained workload (TT, routed netlist with its extracted parasitics, SRAMs left out), as revision B
   * - Static IR drop
     - VDD 0.89% (6.2 mV), VSS 0.87% (6.1 mV)
   * - Cycles per row
     - 9.94 (``workload`` and ``sustained6``), 11.66 (``tokens3``, the worst)
   * - Cells
     - revision B's 50,945 routed cells; the patched RTL synthesizes to 38,150
   * - Scan
     - revision B's 8 chains of 1,164 to 1,167 flops; the shift simulation passes through every chain of
       the routed netlist
   * - Four-state run
     - passes on the routed netlist
   * - DRC and LVS
     - 0 violations on 51 of 252 windows; 0 shorts, 0 of 51,649 nets open
   * - Equivalence
     - sign-off's ``equiv``: routed netlist equal to the patched RTL's synthesis in full (9,334 of 9,334
       register next states). The project's job: the patched synthesis equal to the patched RTL; on the routed netlist it ended
       undecided (budget spent at 1,383 s, run 020), as on the released and ECO 1 netlists. Its self-test on
       the routed netlist fails as it should
   * - Bench
     - 12 runs pass on the patched RTL and, in ``gatesim``, on both netlists; the patched bench fails on
       revision B's RTL in all 12 runs
   * - Coverage, mutants
     - 100% of lines and branches; 28 of 30 and 19 of 20 caught, the survivors 11, 27 and 105 as released

Compact derivative
------------------

The compact derivative (``gemv_compact``) is the function of ECO 2, with revision B's spare modules, laid
out afresh in a die of 153.846 x 119.340 um (18,360 um2, 79.65% of the released die), with the released
pins in their order and layers on each edge. Its figures come from run 023: ``make layout
GRADE=gemv_compact`` (``final.def`` sha256 ``79612b3d...``), its whole sign-off run with ``--record``
(SIGNOFF PASS, 29 passed) and ``make signoff-checks GRADE=gemv_compact``. Release 1.5 (commit ``49017ac``,
run 024) rebuilt the same layout from a clean checkout, and its whole sign-off run, its own checks and
``signoff run signoff/gemv_compact.toml --release`` (30 passed) ended in SIGNOFF PASS with the same
figures.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func`` (893 ps)
     - +19.7
     - +141.0
     - +198.2
   * - hold, ``func``
     - +33.5
     - +22.9
     - +14.6
   * - setup, ``shift`` (5 ns)
     - +1,925.7
     - +2,259.2
     - +2,430.1
   * - hold, ``shift``
     - +33.5
     - +22.9
     - +14.6

* Setup, ``func``, SS: a lane's staged epoch into the dispatcher's row count,
  ``gen_lane[0].u_lane.stage_epoch[3]`` to ``u_dispatch.epoch_rows[18]``, +19.7 ps. At TT and FF the worst
  is ``rst_n`` into the core gate's enable (+141.0 and +198.2 ps); at SS that path has +29.1 ps in the
  project's timing of the final DEF and SPEF (revision B +10.1 ps).
* Hold, FF: a scan hop in the input stage, ``u_ingress.held_data[121]`` to ``held_data[178]``, +14.6 ps
  (revision B +10.0 ps out of a spare flop).
* The arbitration loop after routing: +48.2 ps over 117.0 um of wire (revision B +71.2 ps, 120.9 um);
  the activation word select +21.1 ps (revision B +50.8 ps), both from ``scripts/loop_paths.tcl``.

Clock insertion delay to the registers is 302.0 ps at SS, 219.1 ps at TT and 173.1 ps at FF (revision B
295.4, 214.1 and 168.7 ps), with 37.8 ps of skew and 39.7 ps of clock slew. The 353 port registers of
``func`` lie within 13.2 ps of their mean arrival at SS, 9.5 ps at TT and 9.5 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run 023
   * - Outline
     - die 153.846 x 119.340 um, core 149.526 x 115.020 um (1.300:1); 58.2% at the floorplan, 66.5% routed
   * - Pins
     - 217 signal pins, each on its released layer and in its released order along its edge (sign-off's
       ``frozen`` ``pin_order``; ``check-layout``); west 47.17 to 72.17 um, east 44.43 to 54.16 um, south
       at the released x
   * - Spare cells
     - 74 modules of 13 cells (962, 1.9% of the cells), whole and tied; every logic cell within 17.361 um
       of a whole module (limit 19.7 um, median 9.3 um)
   * - Vt mix (cells)
     - 0% SLVT
   * - Total power, sustained workload
     - 56.7 mW at TT (38.6 mW in the SRAM macros, estimate)
   * - Idle power ratio
     - 1.07%: standard cells draw 0.194 mW idle against 18.11 mW in the sustained workload (TT, routed
       netlist with its extracted parasitics, SRAMs left out)
   * - Static IR drop
     - VDD 1.15% (8.02 mV), VSS 1.22% (8.56 mV), worst at the ROB macro
   * - Cycles per row
     - 9.94 (``workload`` and ``sustained6``), 11.66 (``tokens3``, the worst)
   * - Cells
     - 51,376 routed (taps and fill aside), 962 of them spares; 38,150 after synthesis; 9,312 flops with
       the spares
   * - Wire
     - 560,848 um, 0 router violations
   * - Scan
     - 8 chains of 1,162 to 1,165 flops with 74 spare flops; the shift simulation passes through every chain
   * - Four-state run
     - passes on the routed netlist
   * - DRC and LVS
     - 0 violations on 39 of 192 windows; 0 shorts, 0 of 52,194 nets open
   * - Equivalence
     - sign-off's ``equiv``: routed netlist equal to the patched RTL's synthesis in full. The project's job:
       placed and routed netlists equal to the patched RTL (19.5 s and 19.9 s)
   * - Bench, coverage, mutants
     - ECO 2's bench on the patched RTL and in ``gatesim`` on the routed netlist; 100% of lines and
       branches; 28 of 30 and 19 of 20 caught, the survivors as released

The hand-off views are ``build/compact/handoff/`` (``make handoff GRADE=gemv_compact``): ``gemv_compact.gds``,
``.lef``, ``_SS.lib``, ``_FF.lib``, ``.v``, ``_SS.spef``, ``_FF.spef``, ``_func.sdc``, ``_shift.sdc``,
``_scan_chains.txt`` and ``_spares.txt``. The congestion map at global route is
``doc/gemv_compact_congestion.png``.

.. figure:: gemv_compact_units.png
   :width: 80%

   The compact derivative by unit at placement, with the nine macros outlined and named (run 023).

Low-power revision
------------------

The low-power revision (``gemv_compact_lp``) is the compact derivative's function with the power patch
(``eco/lp_rtl.patch``: each SRAM's clock gated by its accesses, the slice's data held at zero outside ACT
beats), laid out afresh in the compact derivative's die and pins with leaves of the clock tree at 60 ps and
Vt recovery at 60 ps. Its figures come from run 025: ``make layout GRADE=gemv_compact_lp`` (``final.def``
sha256 ``46c6164b...``), its whole sign-off run with ``--record`` (SIGNOFF PASS, 29 passed) and ``make
signoff-checks GRADE=gemv_compact_lp``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func`` (893 ps)
     - +31.7
     - +141.6
     - +199.7
   * - hold, ``func``
     - +36.8
     - +25.4
     - +15.6
   * - setup, ``shift`` (5 ns)
     - +1,971.0
     - +2,294.3
     - +2,465.2

* Setup, ``func``, SS: ``r_ready`` into the result register ``u_rob.r_data[6]``, +31.7 ps, within the
  port's 445 ps budget. The arbitration loop has +81.6 ps over 72.9 um of wire and the activation word
  select +43.5 ps (``scripts/loop_paths.tcl``, routed, SS; compact +48.2 and +21.1 ps).
* Hold, FF: ``u_dispatch.pending[24]`` to ``u_dispatch.owner[133]``, +15.6 ps.
* Clock insertion delay to the registers is 299.3 ps at SS, 216.1 ps at TT and 170.1 ps at FF, with 41.8 ps
  of skew and 46.3 ps of clock slew (leaves at 60 ps). The port registers lie within 24.1 ps of their mean
  arrival at SS, against 44.65 ps allowed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run 025
   * - Outline and pins
     - the compact derivative's: die 153.846 x 119.340 um, 217 signal pins and the M9 straps equal in place
       and layer (sign-off's ``frozen`` against its ``final.def``; ``check-layout``); 65.0% routed
   * - Total power, sustained workload
     - 47.79 mW at TT (compact 56.65 mW); 31.73 mW of it in the SRAM macros, of which 10.40 mW are the
       specification's fixed figures and 21.33 mW the models (an estimate)
   * - Standard cells (own measure)
     - 16.19 mW at full load, 0.193 mW idle, idle ratio 1.19% (compact 18.11 mW, 0.194 mW, 1.07%)
   * - Energy per row
     - 424 pJ (compact 503 pJ)
   * - Static IR drop
     - VDD 0.69%, VSS 0.75% (5.23 mV)
   * - Cells
     - 49,403 routed (taps and fill aside), 962 of them spares; 38,448 after synthesis; 798 clock buffers,
       737 clock gates, 4,844 hold buffers; 12,382 cells moved to RVT by Vt recovery, 0% SLVT
   * - Wire
     - 563,287 um, 0 router violations
   * - Spare cells
     - 74 whole modules; every logic cell within 18.603 um of one (limit 19.7 um)
   * - Scan
     - 8 chains of 1,162 to 1,165 flops; the shift simulation passes through every chain
   * - DRC and LVS
     - 0 violations; 0 shorts, 0 opens
   * - Equivalence
     - sign-off's ``equiv``: routed netlist equal to the synthesis of the patched RTL. The project's jobs:
       placed and routed netlists equal to the patched RTL, and the revision's synthesis equal to the
       compact derivative's RTL with the macro clock pins tied to the clock (``make equivalence-revision``)
   * - Bench, coverage, mutants
     - ECO 2's bench on the patched RTL and in ``gatesim`` on the routed netlist; 100% of lines and
       branches; 28 of 30 and 19 of 20 caught, the same three survivors as the compact derivative (a test
       enable held at 1, which only keeps a gate open; the dispatcher's serve mask; the idle term of the
       input gate)

Power of the workload by unit (sign-off's per-instance power, TT, mW, ``scripts/power_by_unit.py``; the
macro column holds the SRAM models without the specification's fixed 10.40 mW):

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9

   * - Unit
     - Flops
     - Clock gates
     - Clock buffers
     - Logic
     - Repair buffers
     - Macros
     - Total
   * - Banks (8)
     - 0.843
     - 0.239
     - 0.308
     - 0.252
     - 0.827
     - 20.587
     - 23.056
   * - Lanes (8)
     - 2.207
     - 0.611
     - 0.928
     - 1.800
     - 0.297
     -
     - 5.843
   * - Ingress
     - 0.933
     - 0.087
     - 0.000
     - 0.245
     - 0.408
     -
     - 1.673
   * - Activation slice and word select
     - 0.441
     - 0.108
     - 0.170
     - 0.611
     - 0.291
     -
     - 1.621
   * - Crossbar and top level
     -
     -
     -
     - 0.654
     - 0.848
     -
     - 1.501
   * - Power and reset (core tree)
     - 0.037
     - 0.011
     - 1.064
     - 0.001
     -
     -
     - 1.112
   * - Reorder buffer
     - 0.179
     - 0.018
     - 0.041
     - 0.035
     - 0.020
     - 0.744
     - 1.036
   * - Dispatcher
     - 0.551
     - 0.059
     - 0.247
     - 0.067
     - 0.027
     -
     - 0.952
   * - Ports and other
     -
     -
     - 0.118
     -
     - 0.368
     -
     - 0.486
   * - Spare modules
     - 0.104
     -
     -
     - 0.001
     -
     -
     - 0.105
   * - All
     - 5.296
     - 1.134
     - 2.876
     - 3.664
     - 3.086
     - 21.331
     - 37.387

The banks' clocks now pass 901 edges a microsecond, one for each access, and the reorder macro's 113 a
pin, against 1,109 and 563 in the compact derivative. The slice flops draw 0.44 mW in place of 1.34 mW.

The hand-off views are ``build/compact_lp/handoff/`` (``make handoff GRADE=gemv_compact_lp``):
``gemv_compact_lp.gds``, ``.lef``, ``_SS.lib``, ``_FF.lib``, ``.v``, ``_SS.spef``, ``_FF.spef``,
``_func.sdc``, ``_shift.sdc``, ``_scan_chains.txt`` and ``_spares.txt``. The congestion map at global
route is ``doc/gemv_compact_lp_congestion.png``.

.. figure:: gemv_compact_lp_units.png
   :width: 80%

   The low-power revision by unit at placement, with the nine macros outlined and named (run 025).

Compare points left to random runs
----------------------------------

Sign-off's ``rtl`` check proves most register next states of the final netlist equal to the RTL and rests
the rest on 64 random runs of 20,000 cycles. Its ``points.txt`` lists those, so a PASS there is not a full
proof:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Registers on random runs
     - Where
   * - ``gemv`` (runs 011, 015)
     - 858 of 9,238
     - the lanes' products and tree sums, the slices' lane activations, the dispatcher's picks
   * - ``gemv_fast`` (runs 012, 015)
     - 857 of 9,238
     - the same registers
   * - ECO 1 (runs 014, 015)
     - 872 of 9,238
     - the same kinds, and ``u_rob.r_data[46]`` and ``u_rob.skid_data[46]``
   * - revision B (run 016)
     - 817 of 9,334 (sign-off's count, spare flops included)
     - the same kinds, and ``u_rob.r_data[46]`` and ``u_rob.skid_data[46]``; no spare flop
   * - ECO 2 (run 020)
     - 814 of 9,334
     - the same kinds, and ``u_rob.r_data[46]`` and ``u_rob.skid_data[46]``; ``r_data[47]`` and
       ``skid_data[47]`` are proved

For ECO 1, revision B and ECO 2 the changed registers are also proved: sign-off's ``equiv`` takes the routed
netlist to the patched synthesis, and the project's equivalence job takes that (and, for revision B, the
placed and routed netlists) to the patched RTL.

Not run, estimated or open
--------------------------

* SRAM timing, power and IR rest on typical-only Liberty views and are estimates. The SRAMs have no layout
  in the kit, so DRC and LVS take them as LEF black boxes.
* DRC ran the kit's deck on 51 of the die's 252 windows (sign-off's draw), with 0 violations; 47,995
  markers in 12 rules that stock blocks also break are not judged. LVS compares connectivity only, since
  the kit has no device extraction for ASAP7.
* Antenna rules: the kit has none, so none were checked.
* The equivalence proof of the placed netlist against the RTL passes with x in the RTL read as don't care
  and clock gates read as enables. The same job on the routed netlist ended undecided. Sign-off proves
  the routed netlist equal to the synthesized one in full.
* Three mutants survive the bench: two keep a clock gate open (11, 105) and one changes the dispatcher's
  serving order after lane 5 (27). None changes a result, and 105 raises idle power without reaching the
  limit. The run record for the survivors gives the reasons.
* Power comes from activity without cell delays, so glitch power is left out.
* The project's idle power report leaves every SRAM read-data pin, and the cells that only those pins
  drive, without activity, which understates full load by about 53 uW (run 016) and so overstates the
  idle ratio slightly. Sign-off's power figure annotates 100% of the pins.
* Revision B: ECO 2 used three spare cells of one module for a functional fix in metal alone (run 020).
  A fix of ECO 1's size (18 full adders at
  one place) or one that needs a flop on the free-running clock is beyond them and would change base
  layers (plan, Spare cells).
* The compact derivative starts at 58.2% utilization, not the 46% of the released outline, since its die
  bound leaves no larger core (plan, Compact derivative).
* ``signoff/pending`` is empty: no check of the release run is open.

Parity-protected derivative
---------------------------

``make handoff GRADE=gemv_ras`` writes ``gemv_ras.gds``, ``.lef``, ``.v``, ``_SS.lib``, ``_FF.lib``,
``_SS.spef``, ``_FF.spef``, ``_func.sdc``, ``_shift.sdc``, ``_scan_chains.txt`` and ``_spares.txt`` under
``build/ras/handoff`` from run 027's layout (``final.def`` ``7fe31e53``). The constraints are the shared
ones with the derates on the 256x34 bank (``constraints/gemv_ras_func.sdc`` and ``gemv_ras_shift.sdc``,
generated by make). Sign-off's figures are in ``runs/027-ras.rst``: setup +12.5 ps at SS, hold +15.3 ps at
FF, ``power_mw`` 48.13 mW, IR 0.83%, 50,576 placed cells. The views were written by the flow's own
per-corner sessions, one corner a session, as for every level.
