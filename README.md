# Cloudberry-GEMV

Cloudberry-GEMV is the sparse-activation INT8 GEMV engine of an LLM decode accelerator, one flat ASAP7 hard
macro (`gemv`) at 1.12 GHz. It stages predicted-active weight rows from a 128-bit valid/ready stream in eight
256x32 SRAM banks, computes each row on one of eight INT8 dot-product lanes with an exact INT32 accumulator,
and releases `{tag, row index, INT32 partial}` in arrival order through a 64x64 reorder buffer on a 64-bit
output. The specification is `doc/interface.rst`, the plan `doc/plan.rst`. The levels are `gemv`, the 1.2 GHz
grade `gemv_fast`, ECO 1 `gemv_eco1`, revision B `gemv_b`, ECO 2 `gemv_b_eco2`, the compact derivative
`gemv_compact`, its low-power revision `gemv_compact_lp` and the parity-protected derivative `gemv_ras`
(256x34 banks with parity on every stored weight word and ROB entry, and a poisoned result for a bad read).

<img src="doc/gemv_layout.png" width="480" alt="Routed gemv, 172.5 x 133.7 um: banks west in mirrored pairs, hub, eight lanes, reorder buffer east">

## Targets and results

| Item | Target | gemv | gemv_fast | ECO 1 | Revision B | ECO 2 | Compact | Compact LP | Parity |
|---|---|---|---|---|---|---|---|---|---|
| Run | | 011 | 012 | 014 | 016 | 020 | 023 | 025 | 027 |
| Setup slack, SS / TT / FF (ps) | met at 893 ps, 5% OCV | +14.3 / +130.1 / +192.2 | +29.4 / +136.9 / +186.4 | +12.8 / +130.6 / +191.9 | +20.6 / +133.9 / +192.0 | +20.6 / +134.7 / +192.7 | +19.7 / +141.0 / +198.2 | +31.7 / +141.6 / +199.7 | +12.5 / +144.2 / +203.8 |
| Hold slack, FF / SS (ps) | met, 8 ps uncertainty | +10.5 / +24.9 | +12.6 / +32.3 | +10.5 / +24.8 | +10.0 / +25.7 | +10.0 / +25.7 | +14.6 / +33.5 | +15.6 / +36.8 | +15.3 / +33.4 |
| Shift setup, SS (ps) | 200 MHz | +1,902.7 | +2,052.7 | +1,901.5 | +2,053.0 | +2,052.2 | +1,925.7 | +1,971.0 | +1,835.0 |
| Port skew, func SS (ps) | within 44.65 | 15.4 | 16.8 | 16.0 | 11.9 | 11.9 | 13.2 | 24.1 | 18.8 |
| Cycles per row, workload / worst | at most 12 | 9.94 / 11.66 | 9.94 / 11.66 | 9.94 / 11.66 | 9.94 / 11.66 | 9.94 / 11.66 | 9.94 / 11.66 | 9.94 / 11.66 | 9.94 / 11.66 |
| Routed cells (taps and fill aside) | about 48,000 | 49,481 | 49,411 | 49,524 | 50,945 | 50,945 | 51,376 | 49,403 | 50,576 |
| Die (um2) | 1.3:1; compact at most 18,440 | 23,051 | 23,051 | 23,051 | 23,051 | 23,051 | 18,360 | 18,360 | 18,360 |
| Starting / routed utilization | 46% start | 46.0% / 51.7% | 46.2% / 51.3% | 46.0% / 51.7% | 46.0% / 52.5% | 46.0% / 52.5% | 58.2% / 66.5% | 58.2% / 65.0% | 60.0% / 67.4% |
| Router violations, DRC, LVS shorts and opens | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| SLVT share | at most 25% | 0% | 7.57% | 0% | 0% | 0% | 0% | 0% | 0% |
| Static IR drop, VDD / VSS | at most 3% | 0.89% / 0.87% | 0.95% / 0.93% | 0.89% / 0.87% | 0.89% / 0.87% | 0.89% / 0.87% | 1.15% / 1.22% | 0.69% / 0.75% | 0.83% / 0.83% |
| Power, sustained workload (mW) | 1.2 mW a bank, 0.8 mW ROB for IR; LP at most 51.0 | 56.2 | 60.1 | 56.2 | 56.9 | 56.9 | 56.7 | 47.8 | 48.1 |
| Idle power of the standard cells | at most 15% of full load | 1.29% | 1.75% | 1.29% | 1.29% | 1.29% | 1.07% | 1.19% | 1.19% |
| Standard cells, full load / idle (mW) | LP at most 16.3 / 0.194 | | | | | | 18.11 / 0.194 | 16.19 / 0.193 | 16.54 / 0.197 |
| Scan chains, flops a chain | full scan | 8, 1,154-1,155 | 8, 1,153-1,156 | 8, 1,154-1,155 | 8, 1,164-1,167 | 8, 1,164-1,167 | 8, 1,162-1,165 | 8, 1,162-1,165 | 8, 1,171-1,173 |
| Coverage, lines and branches | 90% | 100% | 100% | 100% | 100% | 100% | 100% | 100% | 100% |
| Mutants caught, whole / control | as sign-off requires | 28/30, 19/20 | 28/30, 19/20 | 28/30, 19/20 | 28/30, 19/20 | 28/30, 19/20 | 28/30, 19/20 | 28/30, 19/20 | 28/30, 19/20 |
| Spare reach (um) | 19.7 | | | | 17.4 | 19.656 | 17.4 | 18.6 | 17.8 |

Columns are runs 011 (commit `9e548a1`), 012 (`8f713e7`), 014 (`01a65d0`), 016 (`4cd0dba`), 020 (`93e2276`), 023 (`2b63009`), 025 (`307c4ce`) and 027 (layout at `97f3b30`, whole run 027c at `b3afe60`), each a layout, its whole sign-off run and own checks, each ended in SIGNOFF PASS. The parity column's whole run and own checks were repeated in release 1.7.1 (run 031) with the same figures. `doc/building.rst` notes what the figures mean.

## Status

Release 1.7.1 is commit `44889a6` (run 031, `runs/031-release-1.7.1.rst`). It changes no layout. The
parity-protected derivative `gemv_ras` (run 027, `runs/027-ras.rst`, laid out in the low-power revision's
die and pins) now has its own proof against the low-power revision decided module by module (run 029),
so `make signoff GRADE=gemv_ras` passes its own checks and exits 0; the result skid entry is proved never
to meet an arrival (run 030). In a clone beside the lock all eight layouts rebuilt to their recorded
`final.def`; the derivative's whole and `--release` runs ended in SIGNOFF PASS with its own checks, and
the whole runs of the seven earlier levels were repeated there, each ending in SIGNOFF PASS (ECO 2's on a
second run, after the first was stopped for memory). Every released level has a `--release` run that ended in SIGNOFF PASS and meets every
target in the table but the starting utilization of the compact levels (below), `signoff/pending` is
empty, and `doc/releases.rst` has the history. Later commits change documents and run records only.

Open:

* `gemv_ras`: its own proof against the low-power revision (module by module) writes and reads the bank words' bits 31:0 only and ties false poison away, so how the parity bits are stored and read, and false poison, rest on the bench's fault phase, sign-off's `faults` and the locked bench (`runs/029-ras-module-proof.rst`).
* `gemv_ras`: its standard cells draw 16.54 mW at full load and 0.197 mW idle, above the low-power revision's 16.19 and 0.193 mW; the parity logic adds 1.33 uW of leakage (`runs/027-ras.rst`, Own checks).
* `gemv_ras` starts at 60.0% utilization with the wider banks, and its lanes' placement region is 2.27 um narrower (`doc/plan.rst`, Parity-protected derivative).
* `gemv_ras`: the stored parity covers the banks and ROB entries only; the slice registers, pipeline and control flops and address faults are not covered (`doc/interface.rst`, Parity-protected derivative).
* The compact derivative and its low-power revision start at 58.2% utilization, not 46%, since their die bound leaves no larger core (`doc/plan.rst`, Compact derivative).
* Sign-off's `rtl` check leaves about 800 of 9,334 register next states of each level to random runs (`doc/handoff.rst`, Compare points left to random runs).
* The own proof ended undecided on the released, ECO 1 and ECO 2 routed netlists and proved `gemv_fast` only on its placed netlist, so those levels rest on sign-off's `equiv` from routed netlist to synthesis (`runs/009-equivalence.rst`).
* Mutants 11, 27 and 105 survive. Two only keep a clock gate open, and one moves result cycles that the specification leaves free (`runs/010-mutant-survivors.rst`).
* The SRAM models are typical only, so SRAM timing and power are estimates. The idle power report leaves their read data without activity, which puts full load about 53 uW low and the idle ratio slightly high (`runs/016-revision-b.rst`).
* Of the low-power revision's 8.86 mW saving, 6.91 mW lie in SRAM models that charge every clock edge, and a real macro would save far less (`doc/plan.rst`, Low-power revision).
* The worst hold path of revision B and ECO 2 (+10.0 ps at FF) is a scan hop out of `spare_76_flop`, and their `rst_n` path into the core gate holds only in part. The compact derivative fixes both at their cause (`runs/023-compact.rst`).
* A fix of ECO 1's size, or one that needs a flop on the free-running clock, is beyond the spare cells (`doc/plan.rst`, Spare cells).
* The sequence bit shows one lost or repeated word, not two (`runs/020-eco2.rst`). Its `skid_valid` term is 0 at every arrival, since the credit count keeps the result skid entry empty then: a formal proof shows it for `gemv_ras`, whose ROB also asserts it in every bench run (`runs/030-skid-proof.rst`). ECO 2 and the compact levels have the same credit and skid logic, so the same argument holds there, but the proof was run on `gemv_ras` only and their benches are unchanged.
* The low-power revision's idle power meets its bound by 1.2 uW (0.1926 against 0.194 mW), since its larger ungated clock root takes back what Vt recovery saved in leakage (`runs/025-compact-lp.rst`).
* The throughput bound holds for tokens of exactly 3 ROWs at any number of enabled lanes from 6 to `LANES`, but the bench's `tokens3` run measures it with all lanes only; 6 enabled lanes are measured in the token mix (`sustained6`) only (`doc/interface.rst`, Throughput).
* `make ci` lays out neither ECO 1, revision B nor ECO 2 and routes no level. That is left to `make signoff` (`doc/building.rst`, Testing on every landing).

## Building and testing

The test command is `make ci` (what `.ci/run` calls). On a clean clone of commit `9531c40`, with an empty
HOME, it passed its 28 steps in 411 s on the 15-core machine; the derivative's proof step now adds the
module-by-module proof and its checks step the skid entry proof. `make signoff GRADE=X` rebuilds a level from a clean checkout to GDS and signs it off.
`doc/building.rst` gives the steps, build folders, build order, thread counts and where things are.

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, KLayout, Verilator, Python 3, SymbiYosys with Yosys and Yices (the skid entry
proof in `formal/`), and the synthesis, place-and-route, equivalence and
four-state simulation tools named with their versions in `tools/README.rst`, which also says which tool runs
each step. The ASAP7 platform of OpenROAD-flow-scripts is read in place from `$FLOW_HOME`.
