# Cloudberry-GEMV

Cloudberry-GEMV is the sparse-activation INT8 GEMV engine of an LLM decode accelerator, built here as one
flat ASAP7 hard macro, `gemv`, at 1.12 GHz (893 ps). It takes an INT8 activation slice and a stream of
predicted-active weight rows on one 128-bit valid/ready input, stages each row in eight 256x32 SRAM banks,
computes it on one of eight 4-way INT8 dot-product lanes with an exact INT32 accumulator, and releases
`{tag, row index, INT32 partial}` results in arrival order through a 64x64 reorder buffer on a 64-bit
output. The specification is `doc/interface.rst`, the plan with its floorplan and clocking `doc/plan.rst`.
A second speed grade, `gemv_fast`, closes the same RTL, outline and pins at 1.2 GHz (833 ps) as a drop-in
for the same slot. ECO 1 gives the 1.12 GHz macro even parity on `r_data[46]`, made as an ECO on its
released routed layout. Revision B builds that parity afresh with spare cells for metal-only fixes.

![Routed gemv, 172.5 x 133.7 um: banks west in mirrored pairs, hub, eight lanes, reorder buffer east](doc/gemv_layout.png)

## Release 1.3: revision B

Release 1.3 is commit `f0b12c3` (tag `release-1.3`). It adds revision B, `GRADE=gemv_b`: the 1.12 GHz
macro with ECO 1's parity built afresh from synthesis through routing, in the released outline, pins, pin
order, macro places, power grid and clock structure, with 88 modules of spare cells (1,144 cells, 2.2% of
the standard cells) for later metal-only fixes. It is a drop-in for the slot of `gemv` and ECO 1
(`doc/integration.rst`, Revision B). The spares are a flop, two inverters, a buffer, NAND, NOR, AOI22,
OAI22, AO22, XOR, XNOR and a full adder a module, with their own tie cell; every logic cell has a whole
module within 17.4 um (limit 19.7 um, `scripts/spares.py`), and the list of modules with their free pins
is a hand-off view (`doc/gemv_b_spares.txt`). The map is `doc/gemv_b_spares.png`.

From a clean checkout of that commit, `make signoff` for `gemv_b`, `gemv`, `gemv_fast` and `gemv_eco1`
rebuilt the four layouts to the same `final.def` as runs 016, 011, 012 and 014, each whole sign-off run
ended in SIGNOFF PASS with the same figures (30 checks for revision B: setup +20.6 ps, hold +10.0 ps), the
project's own checks passed for all four, and `signoff run signoff/gemv_b.toml --release` passed as well
(run 017, `runs/017-release-1.3.rst`; the layout's own run is run 016). Later commits change documents
only but for the metal-only rehearsal below.

After the release, a metal-only rehearsal (`make metal-rehearsal GRADE=gemv_b`, run 018) rewired two
spares on revision B's routed layout with changes that keep the function: a spare inverter took an
inverter's job and a spare buffer went on a net. No cell was added, moved or resized, the 6 changed nets
were routed again (53 nets have other wires, neighbours included), and the whole sign-off run of the result (`signoff/gemv_b_metal.toml`, whose frozen table holds
the base layers, clock tree, pins and ports to revision B) ended in SIGNOFF PASS. A functional fix on the
spares is the next job.

![Revision B's 88 spare modules over the placement](doc/gemv_b_spares.png)

## Release 1.2

Release 1.2 is commit `6a5e9ea` (tag `release-1.2`). It adds ECO 1 and changes neither grade's RTL, bench,
model or stage scripts. From a clean checkout of that commit, `make signoff` for `gemv`, `gemv_fast` and
`gemv_eco1` rebuilt the three layouts to the same `final.def` as runs 011, 012 and 014, each whole sign-off
run ended in SIGNOFF PASS with the same figures (30 checks passed for ECO 1, 29 for each grade), the
project's own checks passed for all three, and `signoff run signoff/gemv_eco1.toml --release` then passed
as well (run 015). Later commits change documents only.

## ECO 1: parity on the result stream

With ECO 1, bit 46 of `r_data` is the even parity of the other 63 bits, so every word on the result port,
offered or held, has an even number of ones (`doc/interface.rst`, Builds and bit 46). Only the 1.12 GHz
macro with ECO 1 (`GRADE=gemv_eco1`, release 1.2) carries the parity bit: `gemv` of releases 1.0 and 1.1
and `gemv_fast` keep bit 46 at 0.

The change is one patch of the RTL and one of the bench and model in `eco/`, which make applies to a copy
of the sources in `build/eco1/src/`; the released `rtl/`, `tb/` and `model/` stay as they are, and
`make signoff GRADE=gemv` still rebuilds the released layout. `make layout GRADE=gemv_eco1` builds the
released layout first, synthesizes the patched copy, gives that netlist the released scan structure and
reads it into the released routed database with the router's netlist update (see `tools/`). Every released
cell stays locked in its place; 46 new cells (a parity tree of full adders and XOR gates, and the output
register's mux, all LVT) go into former fill sites beside the ROB memory, 3 cells go, and only the nets
whose pins changed are routed again. The two flops that take bit 46 were already built, scanned and
clocked in the release, so the chains and the clock tree do not change. The base has no spare cells, so
ECO 1 changes base layers as well as metal: it is not a metal-only change.

The ECO's whole sign-off run (`signoff/gemv_eco1.toml`, with a frozen table against the released
`final.def`) ended in SIGNOFF PASS: placement, pins, pin order, outline, clock tree and ports unchanged but
for the 3 removed cells, setup +12.8 ps at SS, hold +10.5 ps at FF (run 014 on commit `01a65d0`, repeated
from a clean checkout with its `--release` run in run 015). `doc/handoff.rst` has the
ECO's figures and `doc/integration.rst` what the top level changes to take it.

![ECO 1's 46 new cells (red) beside the ROB memory, over the released placement](doc/gemv_eco1_patch_zoom.png)

## Release 1.1

Release 1.1 is commit `0a46e5a` (tag `release-1.1`). It adds the 1.2 GHz grade `gemv_fast` and changes no
RTL. From a clean checkout of that commit, `make signoff` rebuilt `gemv` to the same `final.def` as run 011
and ended in SIGNOFF PASS with the same figures, `make signoff GRADE=gemv_fast` rebuilt the grade to the
same `final.def` as run 012 and ended in SIGNOFF PASS at 833 ps, the project's own checks passed for both,
and `signoff run signoff/gemv_fast.toml --release` then passed as well (run 013). Later commits change
documents, the tool notes and a CI check only.

## Release 1.0

Release 1.0 is commit `9e548a1`. From a clean checkout of that commit, `make signoff` rebuilt the layout
(the same `final.def` as run 007, sha256 `00b2467b...`), ran the whole sign-off command to SIGNOFF PASS and
passed the project's own checks, and `signoff run signoff/gemv.toml --release` then passed as well (run 011
in `runs/`). The hand-off report is `doc/handoff.rst`, and the views and their use are in
`doc/integration.rst`.

![Placed cells by unit: banks west in mirrored pairs, input stage and dispatcher between them, slices in the hub, lanes and ROB east](doc/gemv_units.png)

## Speed grade gemv_fast

`make GRADE=gemv_fast ...` builds the 1.2 GHz grade in `build/fast/` from the same stage scripts, with
`flow/settings_fast.tcl` read after the shared settings and `signoff/gemv_fast.toml` as its sign-off
configuration. It keeps the released pins and inner floorplan, builds its clock tree of SLVT buffers and
lets timing repair use SLVT where a path needs it (7.57% of cells). Its whole sign-off run ended in SIGNOFF
PASS at 833 ps (run 012 on commit `8f713e7`, repeated from a clean checkout in run 013), and its abstract differs from the released one only in its
obstructions. `doc/plan.rst` gives the Vt policy, `doc/integration.rst` what the top level changes to swap
the grades, and `doc/handoff.rst` the grade's figures.

![Placed cells of gemv_fast by unit, in the released floorplan](doc/gemv_fast_units.png)

## Targets and results

Figures of ECO 1 come from run 014 on commit `01a65d0` (`make layout GRADE=gemv_eco1`, its whole
sign-off run and `make signoff-checks GRADE=gemv_eco1`), which run 015 (release 1.2) repeated from a clean
checkout with the same layout and figures. Figures of `gemv` come from run 011, the release run on commit `9e548a1`: the layout from `make signoff` on
a clean checkout, the whole sign-off run in it, and the project's own checks (`make signoff-checks`) on the
routed layout. Figures of `gemv_fast` come from run 012 on commit `8f713e7` (the same steps with
`GRADE=gemv_fast`), and run 013 (release 1.1) repeated both grades from a clean checkout with the same
layouts and figures. The grade's limits are the specification's for 1.2 GHz: 833 ps, the reset and scan
budgets at half of it, and the SRAM power for IR scaled with frequency. SRAM timing and power rest on
typical-only macro models and are estimates.

| Item | Target | Measured (run 011) | gemv_fast at 833 ps (run 012) | ECO 1 (run 014) | Revision B (run 016) |
|---|---|---|---|---|---|
| Clock | 893 ps at SS with 5% OCV | setup slack +14.3 ps at SS, +130.1 ps at TT, +192.2 ps at FF (func) | setup +29.4 ps at SS, +136.9 ps at TT, +186.4 ps at FF | setup +12.8 ps at SS, +130.6 ps at TT, +191.9 ps at FF | setup +20.6 ps at SS, +133.9 ps at TT, +192.0 ps at FF |
| Hold | met at SS and FF, 8 ps uncertainty | +10.5 ps at FF, +24.9 ps at SS (func and shift) | +12.6 ps at FF, +32.3 ps at SS | +10.5 ps at FF, +24.8 ps at SS | +10.0 ps at FF, +25.7 ps at SS |
| Shift mode | 200 MHz | setup +1,902.7 ps at SS, hold as above | setup +2,052.7 ps at SS | setup +1,901.5 ps at SS | setup +2,053.0 ps at SS |
| Input delay, weight stream | 400 ps | met, budgets from the port registers' mean clock arrival (port skew 15.4 ps func, 19.7 ps shift) | met (port skew 16.8 ps) | met (port skew 16.0 ps) | met (port skew 11.9 ps func, 22.7 ps shift) |
| Output delay, result stream | 445 ps | met | met | met; `r_data[46]` +252.8 ps against +260.4 ps for bit 45 | met |
| Throughput | at least one row per 12 cycles | 9.94 cycles a row (`workload`, 8 lanes; `sustained6`, 6 lanes), 11.66 with tokens of exactly 3 rows (`tokens3`) | 9.94 cycles a row (120.8 million rows/s), 11.66 with `tokens3` | 9.94 cycles a row, 11.66 with `tokens3` | 9.94 cycles a row, 11.66 with `tokens3` |
| Size | about 48,000 placed cells plus 9 macros | 49,481 routed cells (taps and fill aside) with `LANES` = 8, 9 macros | 49,411 routed cells, 9 macros | 49,524 routed cells (46 added, 3 removed), 9 macros | 50,945 routed cells, of them 1,144 spare cells; 9 macros |
| Outline | 1.3:1 landscape, fixed at RTL freeze | core 168.156 x 129.330 um (1.300:1), die 172.476 x 133.650 um, frozen; die area checked by the locked goal | the same outline and pins (`compare_lef.py`) | the released outline and pins (`compare_lef.py`; frozen `outline`, `pins`, `pin_order`) | the released outline and pins (`compare_lef.py`; frozen `outline`, `pins`, `pin_order`, `ports`) |
| Starting utilization | 46% | 46.0% at the floorplan (51.7% routed) | 46.2% at the floorplan (51.3% routed) | the released floorplan (51.7% routed) | the released floorplan (52.5% routed) |
| Pin sides | weight stream west, results east, clock, reset and scan south | met (`check-layout`) | met (`check-layout`) | released pins, unchanged | released pins, unchanged |
| Routing | signals M1 to M7, M8 and M9 power | met, 0 router violations | met, 0 router violations | met, 0 router violations, 372 nets routed again | met, 0 router violations |
| DRC and LVS | clean | sign-off `drc`: 0 violations on 51 of 252 windows (SRAMs as LEF black boxes); `lvs`: 0 shorts, 0 of 51,081 nets open (connectivity only, no device extraction on ASAP7) | `drc` 0 violations; `lvs` 0 shorts, 0 of 51,008 nets open | `drc` 0 violations; `lvs` 0 shorts, 0 of 51,124 nets open | `drc` 0 violations; `lvs` 0 shorts, 0 of 51,646 nets open |
| Vt mix | SLVT at most 25% of cells | 0% SLVT, 40.6% LVT, 59.4% RVT (`vt-mix`) | 7.57% SLVT (`vt-mix`) | 0% SLVT, 40.6% LVT, 59.4% RVT | 0% SLVT, 40.6% LVT, 59.4% RVT |
| Static IR drop | at most 3% per rail | VDD 0.89% (6.2 mV), VSS 0.87% (6.1 mV) | VDD 0.95%, VSS 0.93% | VDD 0.89%, VSS 0.87% | VDD 0.89%, VSS 0.87% |
| SRAM power for IR | 1.2 mW a bank, 0.8 mW the ROB | applied; 56.2 mW in all at the sustained workload | 1.29 mW a bank, 0.86 mW the ROB; 60.1 mW in all | as released; 56.2 mW in all | as released; 56.9 mW in all |
| Idle power | standard-cell idle at most 15% of full load | 1.29% at TT (0.227 mW against 17.62 mW, `idle-power`) | 1.75% at TT (0.328 mW against 18.68 mW) | 1.29% at TT (0.227 mW against 17.63 mW) | 1.29% at TT (0.236 mW against 18.32 mW) |
| Scan | full scan | 8 chains of 1,154 to 1,155 flops; shift simulation through every chain passes (`scan-shift`) | 8 chains of 1,153 to 1,156 flops; shift simulation passes | 8 chains of 1,154 to 1,155 flops, the released order; shift simulation passes | 8 chains of 1,164 to 1,167 flops with 88 spare flops; shift simulation passes |
| Reset | no unknown control output after reset | `xprop` passes on the RTL, the synthesized and the routed netlist | `xprop` passes on the routed netlist | `xprop` passes on the routed netlist | `xprop` passes on the routed netlist |
| Equivalence | the flow's last netlist equal to the RTL | placed netlist proved equal to the RTL in 43 s (`make equivalence`, in `make ci`); its self-test fails as it should | placed netlist proved equal to the RTL | sign-off `equiv`: routed = patched synthesis; own job: patched synthesis = patched RTL (routed: undecided) | sign-off `equiv`: routed = patched synthesis; own job: placed and routed netlists = patched RTL |
| Coverage | 90% of lines and branches | 100% of 480 lines and 198 branches | 100% (same RTL and bench, at 833 ps) | 100% of the patched RTL's lines and branches | 100% of the patched RTL's lines and branches |
| Mutants | caught as sign-off requires | 28 of 30 (whole design) and 19 of 20 (control) | 28 of 30 and 19 of 20 | 28 of 30 and 19 of 20 on the patched RTL | 28 of 30 and 19 of 20 on the patched RTL |
| Spare cells (revision B) | a whole spare module within reach of every logic cell, 19.7 um (plan, Spare cells) | none | none | none (ECO 1 changed base layers) | 88 modules of 13 cells; every logic cell within 17.4 um (`spares`, median 9.3 um) |

## Status

RTL freeze is declared at commit `3120cda` (three slice registers, `LANES` = 8) with the outline above,
which `flow/settings.tcl` fixes, `check-layout` holds and the locked die-area goal and sign-off's core-area
goal check. After the freeze, an RTL change needs a reason from a report, a review or a failing test. None
was made for the release.

Closed: every target in the table. The whole sign-off run in `make signoff` on a clean checkout of
`9e548a1` ended in SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable), and so did the `--release` run. `runs/011-release.rst` has the excerpts. For `gemv_fast`, the whole
sign-off run on the layout of commit `8f713e7` ended in SIGNOFF PASS at 833 ps (28 checks passed, run 012),
and from a clean checkout of `0a46e5a` both grades' whole runs and the grade's `--release` run ended in
SIGNOFF PASS (29 checks passed each, run 013).
For ECO 1, the whole sign-off run on a clean checkout of `6a5e9ea` and its `--release` run ended in
SIGNOFF PASS (30 checks passed each, run 015), beside both grades' whole runs.
For revision B, the whole sign-off run on a clean checkout of `f0b12c3` and its `--release` run ended in
SIGNOFF PASS (30 checks passed each, run 017), beside the whole runs of both grades and ECO 1.
`signoff/pending` is empty.

The equivalence check of the placed netlist against the RTL had ended undecided in every job. The cause was
an x in the RTL reference: the two-bit epoch index can read past the end of the three-entry epoch arrays,
and the job required the netlist to match every value of that x. With x read as don't care the proof
settles in under a minute, and `make ci` now runs it with its self-test (`runs/009-equivalence.rst`).

Known weaknesses, listed rather than hidden:

* The equivalence pass reads x in the RTL as don't care and clock gates as enables, and treats registers
  as free rather than paired. That index 3 is never reached after reset rests on reasoning, not on a proof.
  The same job on the routed netlist ended undecided (15,205 registers without a partner; the search
  spent its share after 1,277 s of a 1,800 s budget and after 2,361 s of 3,600 s); sign-off's `equiv` proves the routed netlist equal to the synthesized one in full.
* Three mutants survive the bench (`runs/010-mutant-survivors.rst`). Two only keep a clock gate open:
  lane 1's gate with its test enable stuck at 1 (11), and the core gate's idle term with its held-beat
  input stuck at 0 (105), which triples idle power at gate level but stays far under the 15% limit. No port
  trace of any bench run changes. The third (27) breaks the dispatcher's round-robin after lane 5. It moves
  result cycles only while rows wait for the first ACT after a reset, never values or order, and by no
  more than the specification leaves free, so no stated bound can catch it. Mutant 91, which stalls a lane
  on its last operand word, is caught by the `bursts` run since this release.
* The tightest setup path is the raw `rst_n` into the core clock gate's enable (+14.3 ps at SS). The
  gate sits at the clock root, about 250 ps ahead of the mean arrival from which the port budget counts.
  The ten worst register-to-register setup paths (`make worst-paths`, +18.3 to +27.4 ps) run from the
  lanes into the hub's activation select and the dispatcher's epoch counts, and through two lanes'
  multipliers. Nine of the ten worst hold paths (+10.6 to +13.5 ps) are scan hops, mostly between units
  and set by the skew between gated branches, and one is a bank's write data into its SRAM.
* Both SRAM models are typical only, so every path and power figure that touches them is an estimate.
* Sign-off's `rtl` check is a proof only in part: it leaves some register next states to 64 random runs
  of 20,000 cycles, which its `points.txt` lists. Those are 858 of 9,238 registers for `gemv` (run 011),
  857 for `gemv_fast` (run 012) and 872 for ECO 1 (run 014), mostly the lanes' products and tree sums,
  the slices' lane activations and the dispatcher's picks. For ECO 1 they include the two changed
  registers, `u_rob.r_data[46]` and `u_rob.skid_data[46]`, which are proved by a chain instead:
  sign-off's `equiv` proves the routed netlist equal to the patched synthesis, and the project's own
  job proves that equal to the patched RTL.
* ECO 1: the project's own equivalence job on its routed netlist ended undecided after 1,303 s, as on the
  released routed netlist; its self-test on that netlist passes. The ECO changes base layers, so it needs
  new base masks, not only metal. Its worst path, `rst_n` into the core clock gate (cells unchanged), lost
  1.5 ps in sign-off's timing while the router laid 372 nets again around the patch; the cause was not
  traced further.
* `gemv_fast`: the equivalence job was run on its placed netlist only, not on its routed one, which ended
  undecided for the released grade. Its SLVT clock tree and repair cells raise idle power from 1.29% to
  1.75% of full load, under the 15% limit. Its worst setup paths are a lane's multiplier (+29.4 ps) and
  `r_ready` into the ROB (+33.7 ps), and its worst hold paths (+12.6 ps at FF) are register hops between
  lanes, slices and dispatcher entries.
* Revision B: the worst hold path at FF (+10.0 ps) is a scan hop out of a spare flop
  (`spare_76_flop` to a bank's `access_data[4]`). The `rst_n` path into the core gate, which the clock
  tree step's fix had taken to +33.5 ps in run 016b, has +15.8 ps in the flow's timing of run 016, since
  repair shared an inverter of the ROB's reset on the way; at SS it is no longer sign-off's worst path.
  The spares carry no present function and add 0.7 mW at full load (mostly a new clock tree that also
  clocks the 88 spare flops). A fix of ECO 1's size, or one that needs a flop on the free-running clock,
  is beyond them. The metal-only rehearsal (run 018) made two short, function-keeping changes on paths
  with slack; a functional fix, a spare near the reach on a tight path and a spare flop were not tried,
  and `scripts/spares.py` and the spare list do not mark used spares (its tie and open-output items fail
  on them). `make ci` runs revision B's bench on the patched
  RTL but not its layout, which runs in `make signoff`.
* The project's idle power report leaves every SRAM read-data pin, and the cells only they drive, without
  activity: full load is understated by about 53 uW, so the idle ratio is slightly overstated
  (`runs/016-revision-b.rst`). Sign-off's power figure annotates every pin.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command's lock, design, bench,
coverage and mutant checks on the RTL, the flow through placement, the equivalence proof of the placed
netlist against the RTL with its self-test, the early sign-off run on the placed DEF, the floorplan and scan
check (`check-layout`, with its own bad-input test), and the Vt, scan shift and four-state checks. For
`gemv_fast` it then runs the bench at 833 ps, checks that the committed copy of the released pins is
current (`pin-places-check`), and runs the flow through placement with `check-layout`, the proof of
its placed netlist, its early sign-off run and its Vt count (`make ci-grade GRADE=gemv_fast`). For ECO 1
it applies the patches to a copy of the sources and runs the sign-off command's lock, design and bench
checks on the patched RTL (`make ci-eco GRADE=gemv_eco1`), and the same for revision B
(`make ci-eco GRADE=gemv_b`). The layouts of ECO 1 and revision B, their whole sign-off runs and own
checks run in `make signoff`.

`make signoff GRADE=gemv` (and `GRADE=gemv_fast` for the 1.2 GHz grade, in `build/fast/`, and
`GRADE=gemv_eco1` for ECO 1, in `build/eco1/`, and `GRADE=gemv_b` for revision B, in `build/revb/`) rebuilds everything from a clean checkout to GDS and the
hand-off views (GDS, LEF, Liberty
for SS and FF, netlist, SPEF, an SDC for each mode and the scan chain order in `build/handoff/`), runs the whole sign-off command and then the
project's own checks on the routed layout. `make signoff` with no grade runs all four in turn. Revision B's hand-off also holds its spare list. `make metal-rehearsal GRADE=gemv_b` makes the metal-only rehearsal on revision B's routed layout
and runs its whole sign-off (run 018). The
released layouts were built with 4 threads (`NUM_THREADS=4`, the default), and the ECO builds its start
with 4 whatever it is given; the ECO's own stage gives the same layout at 4 and 8. Stages are `make syn floorplan pdn gpl place cts grt route eco
gds handoff`; each saves its database in `build/pnr/` and reruns only when the content of its inputs
changes.

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, KLayout, Verilator, Python 3, and the synthesis, place-and-route, equivalence and
four-state simulation tools named with their versions in `tools/README.rst`, which also says which tool
runs each step. The ASAP7 platform of OpenROAD-flow-scripts is read in place from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `LANES` is set in `gemv_pkg` |
| `eco/` | ECO 1's patches of the RTL, bench and model, and the inputs that it may change |
| `macros/` | behavioural models of the two SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | layout scripts, one a stage; shared settings and those of the 1.2 GHz grade and revision B |
| `tools/` | tool bindings, synthesis script and versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each grade, locked limits, pending list |
| `doc/` | specification, plan, design review, integration notes |
| `runs/` | run table and run records |
