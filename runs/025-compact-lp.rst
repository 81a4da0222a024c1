Run 025: low-power revision, trials and first full layout
=========================================================

The low-power revision (``GRADE=gemv_compact_lp``, plan section Low-power revision) is the compact
derivative's patched RTL with ``eco/lp_rtl.patch``, laid out afresh in the compact derivative's die, pins and
grid. Its specification asks for at most 51.0 mW in the sustained workload (sign-off's ``power_mw`` at TT,
run 023 56.65 mW), the same rate, and in the project's own measure at most 16.3 mW of standard cells at full
load and at most 0.194 mW in idle.

Trials to global route
----------------------

Each trial ran ``make grt`` in a folder of its own from the settings named, and its global-route netlist
then ran the bench's workload in the simulator (``scripts/idle_power.py`` with the placement's estimated
parasitics, TT). Run 023's own layout, measured the same way at the same stage, is the baseline. These
figures are all estimates at global route; only the routed layout below counts against the targets.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 8 8 8 10 8 8

   * - Trial
     - Change
     - WNS SS (ps)
     - gcell edges over
     - Clock buffers
     - Hold buffers at the tree
     - Standard cells, full load (mW)
     - Idle (mW)
     - SRAM models (mW)
   * - 023
     - compact derivative
     - +0.7
     - 11
     - 1,165
     - 4,373
     - 16.63
     - 0.157
     - 27.98
   * - 025a
     - macro clock gates; the isolation written as ``act_valid ? beat_data : 0``
     - -0.9
     - 22
     -
     -
     - 16.48
     - 0.156
     - 20.98
   * - 025b
     - isolation as instantiated AND cells in the slice unit
     - -48.2
     - 27
     - 1,130
     - 4,784
     - 15.22
     - 0.155
     - 20.98
   * - 025c
     - the AND cells in the ingress unit (the patch as committed)
     - -1.7
     - 21
     - 1,108
     - 4,800
     - 15.28
     - 0.175
     - 20.98
   * - 025d
     - 025c, leaves of the tree at 60 ps slew
     - +17.4
     - 14
     - 798
     - 5,046
     - 15.01
     - 0.163
     - 20.98
   * - 025e
     - 025c, leaves at 80 ps
     - -4.9
     - 11
     - 645
     - 5,026
     - 15.09
     - 0.162
     - 20.98
   * - 025f
     - 025d with ``repair_timing -recover_power 100`` after the tree's repair
     - +16.0
     - 7
     - 798
     - 5,046
     - 15.02
     - 0.163
     - 20.98
   * - 025g
     - 025d with ``-apply_ndr full`` on the tree
     - +11.7
     - 61
     - 798
     - 5,046
     - 15.14
     - 0.163
     - 20.98
   * - 025h
     - 025d with a hold margin of 8 ps (15 ps in the others)
     - +5.6
     - 10
     - 798
     - 3,529
     - 14.83
     - 0.162
     - 20.98
   * - 025i
     - 025d with the router's own options that spend slack on power and price clock pins
     - -39.0
     - 38
     - 792
     - 5,047
     - not read
     - not read
     -
   * - 025j
     - 025d with Vt recovery at 60 ps (the settings as committed)
     - +4.5
     - 8
     - 798
     - 2,751
     - 14.75
     - 0.144
     - 20.98

What the trials showed:

* 025a: synthesis removed ``act_valid ? beat_data : 0`` as redundant, since the slice flops load only while
  ``act_valid`` is high, so the trial measured the macro gates alone: 7.0 mW off the SRAM models, 0.15 mW
  off the standard cells. Every slice flop's D input was still driven by its own inverter of ``beat_data``.
* 025b: the instantiated AND cells survived synthesis, and the standard cells fell by 1.26 mW more. The
  cells carried the slice unit's name, so the floorplan held them in the hub, where they displaced the
  arbiters: bank 1's arbitration path missed by 48.2 ps and the hub's gcell edges over capacity rose to 27.
* 025c first stopped in the spare stage (``spares: no free sites for module 43 near (8.235, 73.035) um``):
  the AND cells had moved the band's logic, and with it a cover point, next to the west edge, where the
  two rows of a module had no room within 100 sites. The stage now moves the pair of rows up or down a
  pair at a time before it gives up; levels whose modules fit in the first pair place them as before.
* 025c: with the cells in the ingress unit they stand in the band beside ``beat_data``, and timing came back
  to run 023's (-1.7 against +0.7 ps). The idle figure rose to 0.175 mW, all of it in the ungated root of
  the tree (the buffers that reach ``u_reset``'s per-unit reset registers across the die), which the tree
  builder drew longer in this trial.
* 025d and 025e: a looser slew target at the leaves took 28% and 42% of the tree's buffers away. At 60 ps
  the clock group fell by 0.37 mW with +17.4 ps at global route; at 80 ps the clock fell further but repair
  spent 0.34 mW more in logic and timing went negative. We took 60 ps.
* 025f: ``repair_timing -recover_power`` changed no cell after the tree's repair, so it is not used.
* 025g: a non-default rule on every level of the tree took 61 gcell edges over capacity for nothing that the
  placement's estimate can see.
* 025h: a hold margin of 8 ps took 1,517 hold buffers and 0.18 mW away, but gives back the margin that the
  compact derivative set on purpose (plan, Compact derivative, Clock tree and reset), so it is not used.
* 025i: the router's own power options gave up 39 ps at global route and 38 gcell edges; its workload run
  passed, but the power analysis could not read the trial's activity file (``stoll``), so no figure was
  taken. It is not used.
* 025j: moving LVT flops and logic with 60 ps of setup slack to their RVT twins (12,382 cells, 7,656 of
  them flops) cut leakage and internal power, and the slower flops needed 2,295 fewer hold buffers at the
  tree: -0.26 mW at full load and -0.019 mW in idle against 025d.

Full layout
-----------

::

   make layout GRADE=gemv_compact_lp NUM_THREADS=6                      (commit 307c4ce)
   signoff run signoff/gemv_compact_lp.toml -j 4 --record
   make signoff-checks GRADE=gemv_compact_lp
   make equivalence GRADE=gemv_compact_lp EQ_STAGE=final EQ_DIR=build/compact_lp/equivalence_routed

``final.def`` sha256 ``46c6164b...``. The flow took 9.5 minutes on 6 threads.

::

   vt recovery: 12382 cells moved to RVT
   6_grt    SS   setup WNS     4.5 ps   hold WNS    37.0 ps      gcell edges over capacity 8, overflow 0
   [INFO GRT-9011] Tightest area (60.4, 28.5) (62.7, 30.8) um: 120% of what detailed routing can fill; 15.8% of the die is above 100%.
   detailed route: 25,950 / 29,144 / 2,191 / 775 / 318 / 48 ... 0 violations
   7_route  SS   setup WNS    26.0 ps   FF hold WNS    11.2 ps
   ECO: 423 nets routed again, router violations 0, wiring faults 0
   8_eco    SS   setup WNS    26.0 ps   FF hold WNS    16.5 ps

The first whole sign-off run of this layout passed every check but ``record``, which needs the level's row
in ``runs/signoff.csv`` (``runs/signoff.csv has no row for gemv_compact_lp: run once with --record``); the
run with ``--record`` wrote it.

Against the compact derivative
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Run 023 (compact)
     - Run 025 (low power)
   * - ``power_mw`` (sign-off, TT, workload)
     - 56.65
     - 47.79
   * - internal / switching / leakage (mW)
     - 37.17 / 7.87 / 1.21
     - 28.76 / 7.44 / 1.19
   * - clock / sequential / combinational (mW)
     - 4.54 / 6.36 / 7.11
     - 4.01 / 5.30 / 6.75
   * - macro (mW; 10.40 of it fixed by the specification)
     - 38.64
     - 31.73
   * - Standard cells, full load (own measure, extracted)
     - 18.11
     - 16.19
   * - Standard cells, idle (own measure, extracted)
     - 0.194
     - 0.193
   * - Idle ratio
     - 1.07%
     - 1.19%
   * - Energy per row (``power_mw`` x 9.94 cycles x 0.893 ns)
     - 503 pJ
     - 424 pJ
   * - Clock tree buffers / clock gates
     - 1,165 / 727
     - 798 / 737
   * - Hold buffers (routed)
     - 6,739
     - 4,844
   * - Cells (taps and fill aside) / cell area
     - 51,376 / 8,299 um2
     - 49,403 / 8,133 um2
   * - Routed utilization
     - 66.5%
     - 65.0%
   * - Setup, SS (worst path)
     - +19.7 ps (``gen_lane[0].u_lane.stage_epoch[3]`` to ``u_dispatch.epoch_rows[18]``)
     - +31.7 ps (``r_ready`` to ``u_rob.r_data[6]``)
   * - Hold, FF (worst path)
     - +14.6 ps (``u_ingress.held_data[121]`` to ``held_data[178]``)
     - +15.6 ps (``u_dispatch.pending[24]`` to ``u_dispatch.owner[133]``)
   * - Port registers' spread about their mean, SS
     - 13.2 ps
     - 24.1 ps (within 44.65 ps)
   * - Arbitration loop, routed SS
     - +48.2 ps, 117.0 um
     - +81.6 ps, 72.9 um
   * - Activation word select, routed SS
     - +21.1 ps
     - +43.5 ps
   * - Static IR drop, worst rail
     - 1.22%
     - 0.75%
   * - Global route: gcell edges over capacity; tightest area; die above 100%
     - 11; 118%; 17.9%
     - 8; 120%; 15.8%
   * - Detailed route, first pass
     - 29,728 violations
     - 25,950 violations

Measured saving of each measure against its estimate (the measures of the plan):

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Measure
     - Estimate
     - Measured
   * - 1 and 2, macro clock gates
     - 6.9 mW on the models
     - 7.0 mW on the models at global route (025a) and in sign-off's macro group (38.64 to 31.73 mW)
   * - 3, slice data isolation
     - 1.2 mW
     - 1.20 mW at global route (025c against 025a); it also moved the hub and the arbitration loop
       back to run 023's timing once in the band
   * - 4, leaves at 60 ps slew
     - 0.3 to 0.6 mW
     - 0.27 mW at global route (025d against 025c), 367 fewer clock buffers than run 023
   * - Vt recovery (added after the plan's review, trial 025j)
     - not in the plan
     - 0.26 mW at full load and 0.019 mW in idle at global route

Own checks and proofs of the routed layout: Vt mix 0% SLVT of 49,403 cells; 8 chains of 1,162 to 1,165
flops with the shift simulation through each; the four-state run; spares 74 whole modules, reach 18.603 um
(module 43, at the west edge, is the farthest); the checks' self-tests
each failed on their bad input, the new standard-cell bound included; the routed netlist proved equal to
the patched RTL (26 s) and the synthesis to the compact derivative's RTL. That last job, run first
without tying the macro clock pins, found the ten pins different (``Found difference for PO:
gen_bank[0].u_bank.u_sram.u_macro.clk``, exit 1), which is the change on purpose; with the pins tied it
ends EQUIVALENT. Sign-off's mutants drew the same
three survivors as in run 023 (a clock gate's test enable held at 1, the dispatcher's serve mask, the
input gate's idle term); none lies in the new logic.

Left open: the idle figure meets its bound by 1.2 uW, because the ungated root of the tree, drawn with
more buffers at the 60 ps leaf target, takes back what Vt recovery saved in leakage. The saving in the
SRAM models rests on typical-only models that charge every clock edge, so on silicon the gates would save
far less of it (plan, Low-power revision).
