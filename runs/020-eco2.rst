Run 020: ECO 2, sequence bit on r_data[47] in metal on revision B
==================================================================

ECO 2 makes bit 47 of ``r_data`` the sequence bit (specification, Builds and bit 47) on revision B's routed
layout (run 016, ``final.def`` sha256 ``c331d570...``), rewiring spare cells and existing cells only. The
plan is in ``doc/plan.rst`` (ECO 2). This is the second version; run 019 has the first, whose unread skid
flop the equivalence check could not pair.

::

   make layout GRADE=gemv_b_eco2 NUM_THREADS=4                          (commit 93e2276)
   signoff run signoff/gemv_b_eco2.toml -j 4 --record
   make signoff-checks GRADE=gemv_b_eco2
   make equivalence equivalence-selftest GRADE=gemv_b_eco2 EQ_STAGE=final

The change
----------

``flow/eco2.tcl`` read revision B's routed database with its SPEF, moved 15 pins, set ``dont_touch`` again on
module 12's gates and tie net, and routed the 13 nets whose pins changed (14 to 17 s, 2.2 GB):

::

   ECO 2 on revision B: 0 cells added, removed, moved or resized; 15 pin moves, 3 spares used
     spare_12_xnor  A   spare_12_tie_lo    -> net5054            (r_data[47])
     spare_12_xnor  B   spare_12_tie_lo    -> u_rob._0302_       (skid_valid)
     spare_12_xnor  Y   (open)             -> eco2_sequence
     spare_12_xor   A   spare_12_tie_lo    -> u_rob._0525_       (parity of tag[7:0])
     spare_12_xor   B   spare_12_tie_lo    -> eco2_sequence
     spare_12_xor   Y   (open)             -> eco2_tag_parity
     u_rob._1368_   B   u_rob._0525_       -> eco2_tag_parity
     u_rob.skid_data[47]$_DFFE_PP_ D   net5096 (tie cell) -> eco2_sequence
     spare_12_ao22  A1/A2/B1/B2  spare_12_tie_lo -> u_rob._0303_, u_rob._0533_, u_rob._0305_, _0048_
     spare_12_ao22  Y   (open)             -> eco2_data47
     u_rob._1376_   A2  u_rob._0303_       -> net5809            (~rob_rst)
     u_rob._1376_   A3  u_rob._0533_       -> eco2_data47
   nets routed again 13: _0048_, u_rob._0302_, u_rob._0303_, u_rob._0305_, u_rob._0525_, u_rob._0533_,
     spare_12_tie_lo, net5054, net5096, net5809, eco2_sequence, eco2_tag_parity, eco2_data47
   router violations 0, wiring faults 0

The stage checks each pin's net before it moves it and stops on any difference; given ECO 2's own
database as its start (``make eco2-plan GRADE=gemv_b_eco2 ECO_BASE_DIR=build/eco2/pnr``) it stopped at the
first move, ``eco2: spare_12_xnor/A is on 'net5054', not on 'spare_12_tie_lo'``. Its guard on the base
layers (every cell's master, place and orientation) is the rehearsal's and found nothing to stop on.

The spares lie 2.5 to 14.6 um from the cells they join (``build/eco2/pnr/eco2_change.rpt``). The picture
``doc/gemv_b_eco2_patch_zoom.png`` (``make metal-eco-picture GRADE=gemv_b_eco2``) shows the used spares in
red, the rewired cells in orange and the changed nets' wires; two of them (``_0302_`` and ``_0305_``, the
``skid_valid`` selects) reach loads west of the ROB memory and were routed again in full.

Paths that the change touched
-----------------------------

Flow timing with the extracted parasitics, against the plan's estimate (ps; setup at SS, hold at FF):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Through
     - setup rev. B
     - plan
     - ECO 2
     - hold rev. B
     - plan
     - ECO 2
   * - ``r_data[47]`` flop ``D``
     - 33.4
     - 33.1
     - 34.8
     - 32.7
     - 59.0
     - 55.2
   * - ``r_data[46]`` flop ``D``
     - 33.2
     - 33.1
     - 34.9
     - 37.4
     - 37.4
     - 37.5
   * - ``skid_data[46]`` flop ``D``
     - 162.2
     - 162.2
     - 154.7
     - 134.8
     - 125.6
     - 116.4
   * - ``skid_data[47]`` flop ``D``
     - tied
     - 560.8
     - 564.2
     - tied
     - 61.3
     - 54.9
   * - ``u_rob._1368_`` (new parity term)
     - 163.2
     - 110.4
     - 116.2
     - 148.3
     - 123.1
     - 116.4
   * - port ``r_data[47]``
     - 221.4
     - 162.7
     - 171.2
     - 47.0
     - 69.6
     - 65.8

Every new path is within 10 ps of its estimate. The skid entry's bit 46 lost 7.5 ps of setup to the new
term, which now ends its worst path, and the output register's bits keep the ``r_ready`` enable path as
their worst. The layout's worst paths are revision B's.

Sign-off
--------

The whole run ended ``SIGNOFF PASS gemv_b_eco2: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record`` (the first run of this configuration, with ``--record``, which wrote its row):

::

   PASS  frozen       6 of 6 items passed        base_layers, clock_tree, pins, pin_order, outline, ports: 0 changes
   PASS  goals        9 of 9 items passed        cells added 0, removed 0, moved 0, resized 0; nets_rerouted 15
   PASS  equiv        6 of 6 items passed        9334 of 9334 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed        814 of 28364 compare points rest on 20000 random cycles
   PASS  slack        36 of 36 items passed      setup func SS +20.56 ps, hold func FF +10.01 ps
   PASS  lvs          7 of 7 items passed        0 shorts, 0 of 51649 nets open
   PASS  drc          3 of 3 items passed        0 violations on 51 of 252 windows
   PASS  power        3 of 3 items passed        56.88 mW at TT
   PASS  ir           2 of 2 items passed        VDD 0.887 %, VSS 0.872 %
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed        28 of 30, 19 of 20
   figures: bench_cycles_per_row=9.94 synth_cells=38150 cell_area_um2=8264.5 power_mw=56.877
   period_ns=0.893 setup_slack_ns=0.02056 hold_slack_ns=0.01001 timed_endpoints=49573

The project's own checks (``make signoff-checks``) all passed:

::

   vt_mix PASS: SLVT 0.00% of 50945 standard cells, at most 25%
   scan_chains PASS: 8 chains hold all 9326 flops, 1164 to 1167 long
   scan_shift PASS: a random stream passed through all 8 chains (longest 1167 flops)
   xprop PASS: .../eco2/pnr/final.v: w_ready and r_valid known from the first reset edge, ...
   idle_power_ratio PASS: idle 1.29% of full load, at most 15%
   PASS used spares: 3 cells used in 1 module, 3 listed
   PASS reach: largest 17.361 um (limit 19.7), ...; 49801 logic cells, 0 beyond reach
   INFO reach of whole modules: 87 of 88 modules whole; largest 19.656 um (limit 19.7),
     hold10891 at (157.113, 41.985) um to module 46; 0 cells beyond reach
   spares PASS / spares self-test PASS / mask layers self-test PASS / checks self-test PASS

The hand-off's layer comparison with revision B's GDS (``gemv_b_eco2_masks.txt``, 82 s):
``layers that differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6``; 10 of 45 layers, no base layer. The LEF
equals revision B's in outline and pins (``compare_lef.py`` PASS, obstructions differ on M2 to M6).

The project's equivalence job proved the patched synthesis equal to the patched RTL (EQUIVALENT, 20 s).
On the routed netlist it ended undecided, as on the released and ECO 1 routed netlists (revision B's had
passed in run 016). It was run twice, first beside two sign-off runs and then with one::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1383 s
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1359 s
   diagnosis: 15281 registers have no partner

Its self-test on the routed netlist finds the inverted ``r_valid`` (NOT-EQUIVALENT, exit 1), as it should.
Sign-off's ``equiv`` proves the routed netlist equal to the synthesis in full, so the chain routed =
synthesis = RTL is closed by the two proofs.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - revision B (run 016)
     - ECO 2 (run 020)
   * - setup SS / TT / FF (ps)
     - +20.6 / +133.9 / +192.0
     - +20.6 / +134.7 / +192.7
   * - hold SS / FF (ps)
     - +25.7 / +10.0
     - +25.7 / +10.0
   * - power at TT
     - 56.876 mW
     - 56.877 mW
   * - idle ratio
     - 1.29% (0.236 of 18.32 mW)
     - 1.29% (0.236 of 18.33 mW)
   * - IR VDD / VSS
     - 0.89% / 0.87%
     - 0.89% / 0.87%
   * - cells, spares used
     - 50,945, none
     - 50,945, 3
   * - whole-module reach
     - 17.361 um (88 modules)
     - 19.656 um (87 modules)
   * - wire length
     - 576,372 um
     - 576,465 um

What was not checked
--------------------

* The bench never reaches an arrival with the skid entry full (a probe in a copy of the RTL counted none in
  the 12 runs, and 2,529 arrivals beside a transfer with the skid entry empty): the credit count keeps the
  entry free. The ``skid_valid`` term of the arriving bit is proved equal between RTL, synthesis and
  netlist but not exercised, and a mutant that dropped it would survive.
* No spare flop was needed, and the ECO's spares stand 2.5 to 14.6 um from their cells; a fix near the
  reach on a path with little slack is still untried. Antennas: the kit has no rules.
