# Cloudberry-GEMV

Cloudberry-GEMV is the sparse-activation INT8 GEMV engine of an LLM decode accelerator, built as one flat
ASAP7 hard macro, `gemv`, at 1.12 GHz (893 ps). It takes an INT8 activation slice and a stream of
predicted-active weight rows on one 128-bit valid/ready input, stages each row in eight 256x32 SRAM banks,
computes it on one of eight 4-way INT8 dot-product lanes with an exact INT32 accumulator, and releases
`{tag, row index, INT32 partial}` results in arrival order through a 64x64 reorder buffer on a 64-bit
output. The specification is `doc/interface.rst`, the plan `doc/plan.rst`.

The macro comes in five levels in one outline and pin set: `gemv` (the released 1.12 GHz macro),
`gemv_fast` (the same RTL at 1.2 GHz), `gemv_eco1` (ECO 1, even parity on `r_data[46]`, made on the
released layout), `gemv_b` (revision B, ECO 1 built afresh with 88 modules of spare cells) and
`gemv_b_eco2` (ECO 2, a sequence bit on `r_data[47]`, made on revision B in metal alone). A sixth,
`gemv_compact`, is the compact derivative: the function of ECO 2 with revision B's spare modules, laid out
afresh in 80% of the die area, with the released pins in their order. A seventh, `gemv_compact_lp`, is its
low-power revision: the same function, die, pins and power pins, with each SRAM's clock gated by its
accesses, the activation slice's inputs held still outside ACT beats, a leaner clock tree and RVT cells
where slack allows, for 16% less power in the sustained workload.

<img src="doc/gemv_layout.png" width="480" alt="Routed gemv, 172.5 x 133.7 um: banks west in mirrored pairs, hub, eight lanes, reorder buffer east">

## Targets and results

| Item | Target | gemv | gemv_fast | ECO 1 | Revision B | ECO 2 | Compact | Compact LP |
|---|---|---|---|---|---|---|---|---|
| Run | | 011 | 012 | 014 | 016 | 020 | 023 | 025 |
| Setup slack, SS / TT / FF (ps) | met at 893 ps, 5% OCV | +14.3 / +130.1 / +192.2 | +29.4 / +136.9 / +186.4 | +12.8 / +130.6 / +191.9 | +20.6 / +133.9 / +192.0 | +20.6 / +134.7 / +192.7 | +19.7 / +141.0 / +198.2 | +31.7 / +141.6 / +199.7 |
| Hold slack, FF / SS (ps) | met, 8 ps uncertainty | +10.5 / +24.9 | +12.6 / +32.3 | +10.5 / +24.8 | +10.0 / +25.7 | +10.0 / +25.7 | +14.6 / +33.5 | +15.6 / +36.8 |
| Shift setup, SS (ps) | 200 MHz | +1,902.7 | +2,052.7 | +1,901.5 | +2,053.0 | +2,052.2 | +1,925.7 | +1,971.0 |
| Port skew, func SS (ps) | within 44.65 | 15.4 | 16.8 | 16.0 | 11.9 | 11.9 | 13.2 | 24.1 |
| Cycles per row, workload / worst | at most 12 | 9.94 / 11.66 | 9.94 / 11.66 | 9.94 / 11.66 | 9.94 / 11.66 | 9.94 / 11.66 | 9.94 / 11.66 | 9.94 / 11.66 |
| Routed cells (taps and fill aside) | about 48,000 | 49,481 | 49,411 | 49,524 | 50,945 | 50,945 | 51,376 | 49,403 |
| Die (um2) | 1.3:1; compact at most 18,440 | 23,051 | 23,051 | 23,051 | 23,051 | 23,051 | 18,360 | 18,360 |
| Starting / routed utilization | 46% start | 46.0% / 51.7% | 46.2% / 51.3% | 46.0% / 51.7% | 46.0% / 52.5% | 46.0% / 52.5% | 58.2% / 66.5% | 58.2% / 65.0% |
| Router violations, DRC, LVS shorts and opens | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| SLVT share | at most 25% | 0% | 7.57% | 0% | 0% | 0% | 0% | 0% |
| Static IR drop, VDD / VSS | at most 3% | 0.89% / 0.87% | 0.95% / 0.93% | 0.89% / 0.87% | 0.89% / 0.87% | 0.89% / 0.87% | 1.15% / 1.22% | 0.69% / 0.75% |
| Power, sustained workload (mW) | 1.2 mW a bank, 0.8 mW ROB for IR; LP at most 51.0 | 56.2 | 60.1 | 56.2 | 56.9 | 56.9 | 56.7 | 47.8 |
| Idle power of the standard cells | at most 15% of full load | 1.29% | 1.75% | 1.29% | 1.29% | 1.29% | 1.07% | 1.19% |
| Standard cells, full load / idle (mW) | LP at most 16.3 / 0.194 | | | | | | 18.11 / 0.194 | 16.19 / 0.193 |
| Scan chains, flops a chain | full scan | 8, 1,154-1,155 | 8, 1,153-1,156 | 8, 1,154-1,155 | 8, 1,164-1,167 | 8, 1,164-1,167 | 8, 1,162-1,165 | 8, 1,162-1,165 |
| Coverage, lines and branches | 90% | 100% | 100% | 100% | 100% | 100% | 100% | 100% |
| Mutants caught, whole / control | as sign-off requires | 28/30, 19/20 | 28/30, 19/20 | 28/30, 19/20 | 28/30, 19/20 | 28/30, 19/20 | 28/30, 19/20 | 28/30, 19/20 |
| Spare reach (um) | 19.7 | | | | 17.4 | 19.656 | 17.4 | 18.6 |

Each column is the layout from `make layout`, its whole sign-off run (SIGNOFF PASS) and the project's own
checks on the routed layout (`make signoff-checks`). The columns come from runs 011 (commit `9e548a1`), 012
(`8f713e7`), 014 (`01a65d0`), 016 (`4cd0dba`), 020 (`93e2276`), 023 (`2b63009`) and 025 (`307c4ce`); the run records in `runs/`
and the hand-off report (`doc/handoff.rst`) give the paths behind each figure. Notes on the table:

* The 1.2 GHz grade is timed at 833 ps, and its limits are the specification's for that grade.
* ECO 1, revision B and ECO 2 keep the released outline and pins (sign-off's `frozen`; ECO 2 also its base
  layers and clock tree). The compact derivative keeps the released pins' order and layers on each edge
  (`frozen` `pin_order`, and `check-layout`).
* The compact derivative's start of 58.2% is above the 46% target: its die bound leaves a core of at most
  17,198.5 um2, and at 46% its cells and macros would need a die of about 23,062 um2 (plan, Compact
  derivative). It is listed as not met for that cause, and the low-power revision, held to the same die,
  starts at the same 58.2%.
* The low-power revision keeps the compact derivative's die, pins, power pins and ports (`frozen`
  `outline`, `pins`, `ports`, and `check-layout`). Its power targets are the specification's `power_mw` of
  at most 51.0 mW and the project's own bounds on the standard cells (16.3 mW at full load, 0.194 mW idle,
  `make checks`). Of its 8.86 mW saving, 6.91 mW lie in the SRAM models, which charge every clock edge,
  and are an estimate; a real macro would save far less of it (plan, Low-power revision).
* Pin sides, signal layers (M1 to M7, M8 and M9 for power), the reset rules (`xprop` on the routed netlist)
  and the proof of each level's netlist are met on every level; the equivalence chain of each level is in
  `doc/handoff.rst`.
* SRAM timing and power rest on typical-only macro models and are estimates.

## Status

Release 1.6 is commit `287f874` (run 026). A clone beside the lock rebuilt all seven levels to their
recorded `final.def`; the low-power revision's whole sign-off run and `--release` run ended in SIGNOFF PASS
with its own checks, and the whole sign-off runs of the six earlier levels were repeated there, each ending
in SIGNOFF PASS with `lock` judged (their own checks were not repeated). Later commits change documents
only. `doc/releases.rst` has the history.

Closed: every target in the table for every level, but the 46% start of the compact derivative and its
low-power revision, which share one outline (notes above).
Each level has a `--release` run that ended in SIGNOFF PASS (`gemv` run 011, `gemv_fast` run 013, ECO 1
run 015, revision B run 017, ECO 2 run 021, the compact derivative run 024, the low-power revision run
026). RTL freeze is at commit
`3120cda`; after it an RTL change is made only as an ECO patch in `eco/`, and `rtl/`, `tb/` and `model/`
stay as released. `signoff/pending` is empty.

Open, listed rather than hidden:

* Sign-off's `rtl` check leaves about 800 of 9,334 register next states of each level to 64 random runs
  (the lanes' products and tree sums, the slices' lane activations, the dispatcher's picks); `equiv` proves
  each routed netlist equal to its synthesis in full.
* The project's own equivalence proof reads x in the RTL as don't care and clock gates as enables; on the
  released, ECO 1 and ECO 2 routed netlists it ended undecided (revision B's passed), so for those levels
  the chain is sign-off's `equiv` (routed = synthesis) and the own proof of synthesis = RTL. `gemv_fast`
  was proved on its placed netlist, and the compact derivative on its placed and routed netlists.
* Three mutants survive the bench (11, 27, 105; `runs/010-mutant-survivors.rst`): two only keep a clock gate
  open and one moves result cycles within what the specification leaves free.
* Both SRAM models are typical only, so every path and power figure that touches them is an estimate, and
  the project's idle power report leaves the SRAM read-data pins without activity (full load about 53 uW
  low, so the idle ratio slightly high).
* Revision B and ECO 2: the worst hold path (+10.0 ps at FF) is a scan hop out of the spare flop
  `spare_76_flop`, and the `rst_n` path into the core gate holds only in part (+15.8 ps in the flow's
  timing). The compact derivative fixes both at their cause (plan, Compact derivative): its worst hold is
  +14.6 ps and its `rst_n` path +29.1 ps. A fix of ECO 1's size, or one that needs a flop on the
  free-running clock, is beyond the spares.
* ECO 2 and the compact derivative: an arriving result never meets a full skid entry (the credit count
  keeps it free, and a probe counted none in the bench), so the `skid_valid` term of the arriving sequence
  bit is never exercised by the bench; it is proved equal between RTL, synthesis and routed netlist, but a
  mutant that dropped it would survive. The sequence bit shows one lost or repeated word, not two
  (`doc/interface.rst`, Builds and bit 47).
* The low-power revision's idle power meets its bound by 1.2 uW (0.1926 against 0.194 mW): the ungated
  root of the clock tree, drawn with more buffers at the 60 ps leaf target, takes back what Vt recovery
  saves in leakage (`runs/025-compact-lp.rst`).
* The layouts of ECO 1, revision B, ECO 2 and the routing of the compact derivative and its low-power revision are not built in `make ci`;
  they run in `make signoff`.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). For `gemv` it runs the sign-off command's lock,
design, bench, coverage and mutant checks on the RTL, the flow through placement with the floorplan and scan
check (`check-layout`, with its own bad-input test), the check that the committed copy of the released pins
is current (`pin-places-check`), the equivalence proof of the placed netlist against the RTL with its
self-test, the early sign-off run on the placed DEF, and the Vt, scan shift and four-state checks. For
`gemv_fast` it runs the bench at 833 ps, the flow through placement with `check-layout`, the proof of its
placed netlist, its early sign-off run and its Vt count. The compact derivative does the same on its
patched RTL and in its own outline, with `check-layout` taught its die bound and the released pin order
and layers, and so does the low-power revision, with `check-layout` holding it to the compact derivative's
die and pin shapes (`flow/pins_compact.tcl`, written from the compact derivative's layout by `make
pin-places-compact`). For ECO 1, revision B and ECO 2 it applies each level's patches to a copy of the sources and
runs the lock, design and bench checks on the patched RTL. The levels run side by side with thread counts
fixed in the Makefile; a failing step does not stop the others, and the last line counts the 23 steps.
From a clean checkout it took 339 s on the 15-core machine (commit `95007cb`, run 025).

`make signoff GRADE=X` rebuilds level X from a clean checkout to GDS and the hand-off views (GDS, LEF,
Liberty for SS and FF, netlist, SPEF, an SDC for each mode and the scan chain order; revision B, ECO 2 and
the compact derivative add the spare list, ECO 2 the list of mask layers that differ from revision B), runs
the whole sign-off command and then the project's own checks on the routed layout. Build folders are
`build/` (`gemv`), `build/fast/`, `build/eco1/`, `build/revb/`, `build/eco2/`, `build/compact/` and
`build/compact_lp/`; `make signoff` with no grade runs all seven in turn. The low-power revision's sign-off
compares its outline and pins with the compact derivative's layout, which it needs built, and its own
checks hold its standard cells to 16.3 mW at full load and 0.194 mW idle and prove its synthesis equal to
the compact derivative's RTL (`make equivalence-revision`). ECO 1 builds the released layout first, and ECO 2 builds
revision B's; the compact derivative's sign-off compares its pin order with the released layout, which it
needs built. Stages (`make syn floorplan pdn gpl place cts grt route eco gds handoff`) save their databases
and rerun only when the content of their inputs changes. The released layouts were built with 4 threads
(`NUM_THREADS=4`, the default), the compact derivative's with 8, the low-power revision's with 6, and the ECO levels build their start with
4 whatever they are given.

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, KLayout, Verilator, Python 3, and the synthesis, place-and-route, equivalence and
four-state simulation tools named with their versions in `tools/README.rst`, which also says which tool runs
each step. The ASAP7 platform of OpenROAD-flow-scripts is read in place from `$FLOW_HOME`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `LANES` is set in `gemv_pkg` |
| `eco/` | ECO 1's and ECO 2's patches of the RTL, bench and model (the compact derivative builds both), the low-power revision's patch of the RTL, ECO 1's targets and ECO 2's used spares |
| `macros/` | behavioural models of the two SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | layout scripts, one a stage; shared settings and those of the 1.2 GHz grade, revision B, the compact derivative and its low-power revision |
| `tools/` | tool bindings, synthesis script and versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each level, locked limits, pending list |
| `doc/` | specification (`interface.rst`), plan, design review, hand-off report (`handoff.rst`), integration notes, release history (`releases.rst`), spare lists and pictures |
| `runs/` | run table and run records |
