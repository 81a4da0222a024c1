Run 016: revision B with spare cells
====================================

Revision B (``GRADE=gemv_b``) builds ECO 1's patched RTL afresh into the released outline and pins,
with spare-cell modules added after global placement. Its synthesis is byte-identical to ECO 1's
(``build/eco1/syn/gemv.v``).

Runs
----

* 016a (uncommitted settings, 64 modules of 15 cells): routed, flow timing +15.1 ps at SS, worst path
  ``rst_n`` into the core gate (+15.1 ps), hold +23.3 ps SS, +11.2 ps FF.
* 016b (commit ``ba0031e``, with the core gate's enable gate moved to the gate after the tree): flow
  timing +26.1 ps, ``rst_n`` path +33.5 ps. A whole sign-off run on it passed every check but
  ``record`` (no row yet): setup +34.3 ps, hold +10.5 ps. ``scripts/spares.py`` on its routed DEF
  failed the reach: 20.6 um, 91 cells beyond 19.7 um (cover measured from bin centres, modules spread by
  legalization).
* 016 (commit ``4cd0dba``, 88 modules of 13 cells, cover to each bin's far corner, modules fixed):
  ``final.def`` sha256 ``c331d570...``. Whole sign-off run with ``--record``:
  ``SIGNOFF PASS gemv_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``.

::

   figures: bench_cycles_per_row=9.94 synth_cells=38375 cell_area_um2=8264.5 power_mw=56.876
   period_ns=0.893 setup_slack_ns=0.020561 hold_slack_ns=0.01001 timed_endpoints=49571

   vt_mix PASS: SLVT 0.00% of 50945 standard cells, at most 25%
   scan_chains PASS: 8 chains hold all 9326 flops, 1164 to 1167 long
   scan_shift PASS: a random stream passed through all 8 chains (longest 1167 flops)
   idle_power_ratio PASS: idle 1.29% of full load, at most 15%
   PASS reach: largest 17.361 um (limit 19.7), scan_en_root4871 at (66.015, 2.295) um to module 39;
     median 9.261 um, p99 16.065 um; 49801 logic cells, 0 beyond reach
   spares PASS / spares self-test PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO 1 (run 014)
     - Revision B (run 016)
   * - setup / hold slack, sign-off
     - +12.8 ps / +10.5 ps
     - +20.6 ps / +10.0 ps
   * - standard cells (taps and fill aside)
     - 49,524
     - 50,945 (1,144 spares, 2.2%)
   * - cell area
     - 8,096 um2
     - 8,264.5 um2
   * - power, sustained workload
     - 56.18 mW
     - 56.88 mW
   * - idle ratio
     - 1.29%
     - 1.29%
   * - scan chains
     - 8 of 1,154 to 1,155
     - 8 of 1,164 to 1,167 (88 spare flops)
   * - spare reach (limit 19.7 um)
     - no spares
     - 17.4 um

The spare map is ``doc/gemv_b_spares.png`` and the list ``doc/gemv_b_spares.txt`` (both generated,
``make spare-picture spare-list GRADE=gemv_b``). The LEF equals the released one in outline and pins
(``compare_lef.py`` PASS, obstructions differ on 10 of 13 layers). The project's equivalence job proved
revision B's placed netlist and its routed netlist equal to the patched RTL (EQUIVALENT), and its
self-test on the placed netlist fails as it should.

Findings of the review of ECO 1
-------------------------------

* The ECO stage's guard against an update that adds nothing was run on the released function's own
  netlist and stopped: ``Error: eco1.tcl, 87 ECO: the netlist update added no cell``.
* Sign-off's power figure takes its activity from a gate-level simulation of the level's own final
  netlist (the ``workload`` test, 647 to 9,320 ns), annotated pin by pin with no propagation, so it saw
  ECO 1's cone: 56.1751 mW released against 56.1788 mW with ECO 1 (+3.74 uW, of which 1.74 uW in the
  46 cells). Both round to 56.18 mW. The project's power report, rerun by ``scripts/cell_power.py``
  with a combinational SRAM read arc, gives the cone 1.76 uW. Without that arc the project's report
  leaves every SRAM read-data pin and the cells they feed without activity, which understates full load
  by about 53 uW and so slightly overstates the idle ratio.
* The ``rst_n`` path into the core gate: its cause and fix are in the plan (Reset into the core gate).
  The fix gave +33.5 ps in run 016b; in run 016 repair shared an inverter of the ROB's reset on the way
  and the path has +15.8 ps in the flow's timing. It is not the worst path of sign-off's timing.

Not run or open
---------------

* Release 1.3 was not made in this run; run 017 made it from a clean checkout, with the released levels
  rebuilt there as well.
* No metal-only fix was rehearsed on the spares. Hand-off section and integration notes for revision B
  are still to write.
