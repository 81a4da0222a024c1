# Cloudberry-GEMV

Cloudberry-GEMV is the sparse-activation INT8 GEMV engine of an LLM decode accelerator, built as one flat
ASAP7 hard macro, `gemv`, at 1.12 GHz (893 ps). It takes an INT8 activation slice and a stream of
predicted-active weight rows on one 128-bit valid/ready input, stages each row in eight 256x32 SRAM banks,
computes it on one of eight 4-way INT8 dot-product lanes with an exact INT32 accumulator, and releases
`{tag, row index, INT32 partial}` results in arrival order through a 64x64 reorder buffer on a 64-bit
output. The specification is `doc/interface.rst`, the plan `doc/plan.rst`.

The macro comes in five levels, all in the same outline and pins: `gemv` (the released 1.12 GHz macro),
`gemv_fast` (the same RTL at 1.2 GHz), `gemv_eco1` (ECO 1, even parity on `r_data[46]`, made on the
released layout), `gemv_b` (revision B, ECO 1 built afresh with 88 modules of spare cells) and
`gemv_b_eco2` (ECO 2, a sequence bit on `r_data[47]`, made on revision B in metal alone).

<img src="doc/gemv_layout.png" width="480" alt="Routed gemv, 172.5 x 133.7 um: banks west in mirrored pairs, hub, eight lanes, reorder buffer east">

## Targets and results

Each column names the run its figures come from: `gemv` run 011 (commit `9e548a1`), `gemv_fast` run 012
(`8f713e7`), ECO 1 run 014 (`01a65d0`), revision B run 016 (`4cd0dba`) and ECO 2 run 020 (`93e2276`).
Each is the layout from `make layout`, its whole sign-off run and the project's own checks
(`make signoff-checks`) on the routed layout. Releases 1.0 to 1.4 repeated them from clean checkouts with the
same layouts and figures (`doc/releases.rst`). The grade's limits are the specification's for 1.2 GHz. SRAM
timing and power rest on typical-only macro models and are estimates.

| Item | Target | gemv (run 011) | gemv_fast at 833 ps (run 012) | ECO 1 (run 014) | Revision B (run 016) | ECO 2 (run 020) |
|---|---|---|---|---|---|---|
| Clock | 893 ps at SS with 5% OCV | setup slack +14.3 ps at SS, +130.1 ps at TT, +192.2 ps at FF (func) | setup +29.4 ps at SS, +136.9 ps at TT, +186.4 ps at FF | setup +12.8 ps at SS, +130.6 ps at TT, +191.9 ps at FF | setup +20.6 ps at SS, +133.9 ps at TT, +192.0 ps at FF | setup +20.6 ps at SS, +134.7 ps at TT, +192.7 ps at FF |
| Hold | met at SS and FF, 8 ps uncertainty | +10.5 ps at FF, +24.9 ps at SS (func and shift) | +12.6 ps at FF, +32.3 ps at SS | +10.5 ps at FF, +24.8 ps at SS | +10.0 ps at FF, +25.7 ps at SS | +10.0 ps at FF, +25.7 ps at SS |
| Shift mode | 200 MHz | setup +1,902.7 ps at SS, hold as above | setup +2,052.7 ps at SS | setup +1,901.5 ps at SS | setup +2,053.0 ps at SS | setup +2,052.2 ps at SS |
| Input delay, weight stream | 400 ps | met, budgets from the port registers' mean clock arrival (port skew 15.4 ps func, 19.7 ps shift) | met (port skew 16.8 ps) | met (port skew 16.0 ps) | met (port skew 11.9 ps func, 22.7 ps shift) | met (port skew 11.9 ps func, 22.7 ps shift) |
| Output delay, result stream | 445 ps | met | met | met; `r_data[46]` +252.8 ps against +260.4 ps for bit 45 | met | met; `r_data[47]` +171.2 ps (flow timing; +221.4 ps in revision B) |
| Throughput | at least one row per 12 cycles | 9.94 cycles a row (`workload`, 8 lanes; `sustained6`, 6 lanes), 11.66 with tokens of exactly 3 rows (`tokens3`) | 9.94 cycles a row (120.8 million rows/s), 11.66 with `tokens3` | 9.94 cycles a row, 11.66 with `tokens3` | 9.94 cycles a row, 11.66 with `tokens3` | 9.94 cycles a row, 11.66 with `tokens3` |
| Size | about 48,000 placed cells plus 9 macros | 49,481 routed cells (taps and fill aside) with `LANES` = 8, 9 macros | 49,411 routed cells, 9 macros | 49,524 routed cells (46 added, 3 removed), 9 macros | 50,945 routed cells, of them 1,144 spare cells; 9 macros | revision B's 50,945 routed cells, 3 spares used; 9 macros |
| Outline | 1.3:1 landscape, fixed at RTL freeze | core 168.156 x 129.330 um (1.300:1), die 172.476 x 133.650 um, frozen; die area checked by the locked goal | the same outline and pins (`compare_lef.py`) | the released outline and pins (`compare_lef.py`; frozen `outline`, `pins`, `pin_order`) | the released outline and pins (`compare_lef.py`; frozen `outline`, `pins`, `pin_order`, `ports`) | revision B's base layers, outline and pins (frozen `base_layers`, `clock_tree`, `outline`, `pins`, `pin_order`, `ports`; `compare_lef.py`) |
| Starting utilization | 46% | 46.0% at the floorplan (51.7% routed) | 46.2% at the floorplan (51.3% routed) | the released floorplan (51.7% routed) | the released floorplan (52.5% routed) | the released floorplan (52.5% routed) |
| Pin sides | weight stream west, results east, clock, reset and scan south | met (`check-layout`) | met (`check-layout`) | released pins, unchanged | released pins, unchanged | released pins, unchanged |
| Routing | signals M1 to M7, M8 and M9 power | met, 0 router violations | met, 0 router violations | met, 0 router violations, 372 nets routed again | met, 0 router violations | met, 0 router violations, 13 changed nets routed again |
| DRC and LVS | clean | sign-off `drc`: 0 violations on 51 of 252 windows (SRAMs as LEF black boxes); `lvs`: 0 shorts, 0 of 51,081 nets open (connectivity only, no device extraction on ASAP7) | `drc` 0 violations; `lvs` 0 shorts, 0 of 51,008 nets open | `drc` 0 violations; `lvs` 0 shorts, 0 of 51,124 nets open | `drc` 0 violations; `lvs` 0 shorts, 0 of 51,646 nets open | `drc` 0 violations; `lvs` 0 shorts, 0 of 51,649 nets open |
| Vt mix | SLVT at most 25% of cells | 0% SLVT, 40.6% LVT, 59.4% RVT (`vt-mix`) | 7.57% SLVT (`vt-mix`) | 0% SLVT, 40.6% LVT, 59.4% RVT | 0% SLVT, 40.6% LVT, 59.4% RVT | 0% SLVT, 40.6% LVT, 59.4% RVT |
| Static IR drop | at most 3% per rail | VDD 0.89% (6.2 mV), VSS 0.87% (6.1 mV) | VDD 0.95%, VSS 0.93% | VDD 0.89%, VSS 0.87% | VDD 0.89%, VSS 0.87% | VDD 0.89%, VSS 0.87% |
| SRAM power for IR | 1.2 mW a bank, 0.8 mW the ROB | applied; 56.2 mW in all at the sustained workload | 1.29 mW a bank, 0.86 mW the ROB; 60.1 mW in all | as released; 56.2 mW in all | as released; 56.9 mW in all | as released; 56.9 mW in all |
| Idle power | standard-cell idle at most 15% of full load | 1.29% at TT (0.227 mW against 17.62 mW, `idle-power`) | 1.75% at TT (0.328 mW against 18.68 mW) | 1.29% at TT (0.227 mW against 17.63 mW) | 1.29% at TT (0.236 mW against 18.32 mW) | 1.29% at TT (0.236 mW against 18.33 mW) |
| Scan | full scan | 8 chains of 1,154 to 1,155 flops; shift simulation through every chain passes (`scan-shift`) | 8 chains of 1,153 to 1,156 flops; shift simulation passes | 8 chains of 1,154 to 1,155 flops, the released order; shift simulation passes | 8 chains of 1,164 to 1,167 flops with 88 spare flops; shift simulation passes | revision B's 8 chains of 1,164 to 1,167 flops; shift simulation passes |
| Reset | no unknown control output after reset | `xprop` passes on the RTL, the synthesized and the routed netlist | `xprop` passes on the routed netlist | `xprop` passes on the routed netlist | `xprop` passes on the routed netlist | `xprop` passes on the routed netlist |
| Equivalence | the flow's last netlist equal to the RTL | placed netlist proved equal to the RTL in 43 s (`make equivalence`, in `make ci`); its self-test fails as it should | placed netlist proved equal to the RTL | sign-off `equiv`: routed = patched synthesis; own job: patched synthesis = patched RTL (routed: undecided) | sign-off `equiv`: routed = patched synthesis; own job: placed and routed netlists = patched RTL | sign-off `equiv`: routed = patched synthesis (9,334 of 9,334 registers); own job: patched synthesis = patched RTL (routed: undecided after 1,383 s); self-test passes |
| Coverage | 90% of lines and branches | 100% of 480 lines and 198 branches | 100% (same RTL and bench, at 833 ps) | 100% of the patched RTL's lines and branches | 100% of the patched RTL's lines and branches | 100% of the patched RTL's lines and branches |
| Mutants | caught as sign-off requires | 28 of 30 (whole design) and 19 of 20 (control) | 28 of 30 and 19 of 20 | 28 of 30 and 19 of 20 on the patched RTL | 28 of 30 and 19 of 20 on the patched RTL | 28 of 30 and 19 of 20 on the patched RTL |
| Spare cells (revision B) | a whole spare module within reach of every logic cell, 19.7 um (plan, Spare cells) | none | none | none (ECO 1 changed base layers) | 88 modules of 13 cells; every logic cell within 17.4 um (`spares`, median 9.3 um) | 3 cells of module 12 used; 87 whole modules reach every logic cell within 19.656 um (`spares`) |

## Status

The figures above are those of release 1.4, commit `6fa67e7` (tag `release-1.4`, run 021), whose clean
checkout rebuilt every level to its recorded `final.def`, ended ECO 2's whole sign-off run and its
`--release` run in SIGNOFF PASS, and repeated the whole sign-off runs and own checks of the other four
levels, each ending in SIGNOFF PASS. Later commits change documents only.

Closed: every target in the table, for every level. Each level's whole sign-off run ended in SIGNOFF PASS,
and so did its `--release` run (`gemv` run 011, `gemv_fast` run 013, ECO 1 run 015, revision B run 017,
ECO 2 run 021). RTL freeze is at commit `3120cda` with the outline above; after it an RTL change is made only
as an ECO patch in `eco/`, and `rtl/`, `tb/` and `model/` stay as released. `signoff/pending` is empty.

Open, listed rather than hidden:

* Sign-off's `rtl` check leaves about 800 of 9,334 register next states of each level to 64 random runs
  (the lanes' products and tree sums, the slices' lane activations, the dispatcher's picks); `equiv` proves
  each routed netlist equal to its synthesis in full.
* The project's own equivalence proof reads x in the RTL as don't care and clock gates as enables; on the
  released, ECO 1 and ECO 2 routed netlists it ended undecided (revision B's passed), so for those levels
  the chain is sign-off's `equiv` (routed = synthesis) and the own proof of synthesis = RTL. `gemv_fast`
  was proved on its placed netlist only.
* Three mutants survive the bench (11, 27, 105; `runs/010-mutant-survivors.rst`): two only keep a clock gate
  open and one moves result cycles within what the specification leaves free.
* Both SRAM models are typical only, so every path and power figure that touches them is an estimate, and
  the project's idle power report leaves the SRAM read-data pins without activity (full load about 53 uW
  low, so the idle ratio slightly high).
* Revision B and ECO 2: the worst hold path (+10.0 ps at FF) is a scan hop out of the spare flop
  `spare_76_flop`; the `rst_n` fix into the core gate holds only in part (+15.8 ps in the flow's timing).
  A fix of ECO 1's size, or one that needs a flop on the free-running clock, is beyond the spares.
* ECO 2: an arriving result never meets a full skid entry (the credit count keeps it free, and a probe
  counted none in the bench), so the `skid_valid` term of the arriving sequence bit is never exercised by
  the bench; it is proved equal between RTL, synthesis and routed netlist, but a mutant that dropped it would
  survive. The sequence bit shows one lost or repeated word, not two (`doc/interface.rst`, Builds and
  bit 47).
* The layouts of ECO 1, revision B and ECO 2 are not built in `make ci`; they run in `make signoff`.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). For `gemv` it runs the sign-off command's lock,
design, bench, coverage and mutant checks on the RTL, the flow through placement with the floorplan and scan
check (`check-layout`, with its own bad-input test), the check that the committed copy of the released pins
is current (`pin-places-check`), the equivalence proof of the placed netlist against the RTL with its
self-test, the early sign-off run on the placed DEF, and the Vt, scan shift and four-state checks. For
`gemv_fast` it runs the bench at 833 ps, the flow through placement with `check-layout`, the proof of its
placed netlist, its early sign-off run and its Vt count. For ECO 1, revision B and ECO 2 it applies each
level's patches to a copy of the sources and runs the lock, design and bench checks on the patched RTL, so
ECO 2's bench check is in CI. The levels run side by side with thread counts fixed in the Makefile; a
failing step does not stop the others, and the last line counts the 13 steps. From a clean checkout it
took 240 s on the 15-core machine (commit `0b8565b`, run 021).

`make signoff GRADE=X` rebuilds level X from a clean checkout to GDS and the hand-off views (GDS, LEF,
Liberty for SS and FF, netlist, SPEF, an SDC for each mode and the scan chain order; revision B and ECO 2 add
the spare list, ECO 2 the list of mask layers that differ from revision B), runs the whole sign-off command
and then the project's own checks on the routed layout. Build folders are `build/` (`gemv`), `build/fast/`,
`build/eco1/`, `build/revb/` and `build/eco2/`; `make signoff` with no grade runs all five in turn. ECO 1
builds the released layout first, and ECO 2 builds revision B's. Stages (`make syn floorplan pdn gpl place
cts grt route eco gds handoff`) save their databases and rerun only when the content of their inputs
changes. The released layouts were built with 4 threads (`NUM_THREADS=4`, the default), and the ECO levels
build their start with 4 whatever they are given.

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, KLayout, Verilator, Python 3, and the synthesis, place-and-route, equivalence and
four-state simulation tools named with their versions in `tools/README.rst`, which also says which tool runs
each step. The ASAP7 platform of OpenROAD-flow-scripts is read in place from `$FLOW_HOME`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `LANES` is set in `gemv_pkg` |
| `eco/` | ECO 1's and ECO 2's patches of the RTL, bench and model, ECO 1's targets and ECO 2's used spares |
| `macros/` | behavioural models of the two SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | layout scripts, one a stage; shared settings and those of the 1.2 GHz grade and revision B |
| `tools/` | tool bindings, synthesis script and versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each level, locked limits, pending list |
| `doc/` | specification (`interface.rst`), plan, design review, hand-off report (`handoff.rst`), integration notes, release history (`releases.rst`), spare lists and pictures |
| `runs/` | run table and run records |

<img src="doc/gemv_b_eco2_patch_zoom.png" width="600" alt="ECO 2: three spare cells of module 12 (red), three rewired cells (orange) and the 13 rerouted nets beside the ROB">
