Releases
========

Each release names the commit whose clean checkout rebuilt its layouts and passed sign-off. The
figures of every level are in the README's table and in the hand-off report.

A release is made in a fresh clone of its commit that stands beside the lock, in the same place as the
working checkout, so that every whole sign-off run judges ``lock``. In a clone elsewhere the check reads
as not applicable, which is no pass: release 1.5's first whole runs did so, and run 024 records it. In the
clone, the new level runs ``make signoff GRADE=X`` and ``signoff run signoff/X.toml --release``, and
every released level is rebuilt with ``make gds`` and its ``final.def`` compared with the recorded sum.

Release 1.7.1: parity-protected derivative, proofs settled
----------------------------------------------------------

Release 1.7.1 is commit ``44889a6``. It changes no layout and no released level. The parity-protected
derivative's own proof against the low-power revision, undecided as one flat proof in release 1.7, is
decided module by module (run 029): the modules that its patch leaves untouched are identical in text,
and the seven changed modules, the top among them, are equivalent to their low-power counterparts on the
low-power ports. ``make signoff GRADE=gemv_ras`` runs it in place of the flat proof and exits 0, and
``signoff/pending`` stays empty. The result skid entry is shown never to meet an arrival (run 030), by a
formal proof and by an assertion in the derivative's ROB that every bench run checks; its synthesis
netlist is unchanged. Run 027 now explains the setup drop at the result port from +31.7 to +12.5 ps.
``make ci`` adds the module proof and the skid proof, each with its self-test, to the derivative's steps
(28 steps in 411 s).

The release was built in a clone of commit ``44889a6`` beside the lock (``signoff lock``: LOCK PASS).
There every level rebuilt to its recorded ``final.def`` (``00b2467b...``, ``8bbafb87...``,
``0272ebf9...``, ``c331d570...``, ``aee6d789...``, ``79612b3d...``, ``46c6164b...``, ``7fe31e53...``).
``make signoff GRADE=gemv_ras`` ended its whole run in SIGNOFF PASS with 31 checks (``lock``, ``faults``
and ``record`` among them) and then passed every own check, the module proof and the skid proof with their
self-tests among them, and exited 0; ``signoff run signoff/gemv_ras.toml --release`` passed with 31
checks. The whole sign-off runs of all seven earlier levels were repeated in the same clone, each ending in
SIGNOFF PASS with ``lock`` judged; ECO 2's first run there was stopped by the kernel for memory with three
runs side by side and was repeated (run 031, ``runs/031-release-1.7.1.rst``). Later commits change
documents and run records only.

Release 1.7: parity-protected derivative
----------------------------------------

Release 1.7 is commit ``b3afe60``. It adds the parity-protected derivative, ``GRADE=gemv_ras``: the
low-power revision's patched RTL with ``eco/ras_rtl.patch``, whose eight weight banks are 256x34 macros
holding even parity on each 16-bit half of every word, and whose ROB entries hold parity over the entry
and the row's poison flag in the macro's spare width. A row that reads a word failing its check leaves in
its place with bit 46 inverted, so that the receiver's existing parity check flags it; no pin is added.
It is laid out afresh in the low-power revision's die, pins and grid, and draws 48.13 mW in the sustained
workload against 47.79 mW, at the same rate. Sign-off's ``faults`` check plants 70 changes of the parity
logic, and the bench's fault phase (``eco/ras_bench.patch``, behind ``+faults=1``) catches each.
``rtl/``, ``tb/``, ``model/`` and the released levels' settings are unchanged.

The release was built in a clone of commit ``b3afe60`` beside the lock (``signoff lock``: LOCK PASS).
There every level rebuilt to its recorded ``final.def`` (``00b2467b...``, ``8bbafb87...``,
``0272ebf9...``, ``c331d570...``, ``aee6d789...``, ``79612b3d...``, ``46c6164b...`` and, for the new
level, run 027's ``7fe31e53...``). ``make signoff GRADE=gemv_ras`` ended its whole run in SIGNOFF PASS
with 31 checks (``lock``, ``faults`` and ``record`` among them), and ``signoff run signoff/gemv_ras.toml
--release`` passed with 31 checks. The whole sign-off runs of the seven earlier levels were repeated in
the same clone, each ending in SIGNOFF PASS with ``lock`` judged (run 028, ``runs/028-release-1.7.rst``).
Its own checks passed in the clone (Vt mix, scan chains and their shift simulation, the four-state run,
idle ratio, spares and the checks' self-test) but the proof against the low-power revision, which ended
undecided there as in run 027 and stays open. Commit ``c2e27ef``, after the release, changes only that
proof's copy. ``make ci`` adds the derivative's bench with the fault phase, its flow through placement with
the layout check, its proof and its early run (28 steps).

.. figure:: gemv_ras_units.png
   :width: 80%

   The parity-protected derivative by unit, with the macros outlined (run 027)

Release 1.6: low-power revision
-------------------------------

Release 1.6 is commit ``287f874``. It adds the low-power revision of the compact derivative,
``GRADE=gemv_compact_lp``: the compact derivative's RTL with ``eco/lp_rtl.patch`` (each SRAM's clock gated
by its accesses, the activation slice's data held at zero outside ACT beats by AND cells in the ingress
unit), laid out afresh in the compact derivative's die, pins and grid with leaves of the clock tree at
60 ps and Vt recovery at 60 ps. It draws 47.79 mW in the sustained workload against 56.65 mW, with the same
rate, and its standard cells 16.19 mW at full load and 0.193 mW idle against 18.11 and 0.194 mW.
``rtl/``, ``tb/``, ``model/`` and the released levels' settings are unchanged. The clock tree and spare
stages gained an option and a fallback that the released levels do not reach.

The release was built in a clone of commit ``862ac82`` beside the lock (``signoff lock``: LOCK PASS).
There ``make layout GRADE=gemv_compact_lp NUM_THREADS=6`` rebuilt the layout to the same ``final.def`` as
run 025 (``46c6164b...``), its whole sign-off run ended in SIGNOFF PASS with 30 checks (``lock`` and
``record`` among them), and ``signoff run signoff/gemv_compact_lp.toml --release`` passed with 30 checks.
The project's own checks then stopped at the spare check's self-test, whose copy without the module
nearest the farthest cell was not caught, because this layout's cover reaches that cell from a second
module. Commit ``287f874`` changes that self-test to remove every module within reach (and documents
only); the clone was moved to it and the own checks passed there in full. From the same clone ``gemv``,
``gemv_fast``, ``gemv_eco1``, ``gemv_b``, ``gemv_b_eco2`` and ``gemv_compact`` rebuilt to their recorded
``final.def`` (``00b2467b...``, ``8bbafb87...``, ``0272ebf9...``, ``c331d570...``, ``aee6d789...``,
``79612b3d...``), and the whole sign-off runs of all six were repeated, each ending in SIGNOFF PASS with
``lock`` judged (run 026, ``runs/026-release-1.6.rst``). Their own checks were not repeated. ``make ci``
adds the revision's bench, flow through placement, proof, early run and Vt count (23 steps).

.. figure:: gemv_compact_lp_units.png
   :width: 80%

   The low-power revision by unit, with the macros outlined (run 025)

Release 1.5: compact derivative
-------------------------------

Release 1.5 is commit ``49017ac``. It adds the compact derivative, ``GRADE=gemv_compact``: the function of
ECO 2 with revision B's kind of spare modules (74 modules of 13 cells), laid out afresh in a 1.3:1 die of
153.846 x 119.340 um, 18,360 um2 or 79.65% of the released die, with the released pins in their order and
layers on each edge. ``rtl/``, ``tb/`` and ``model/`` are unchanged; the derivative builds ECO 1's and ECO
2's patches. Its flow fixes two weak points of revision B at their cause: the ``rst_n`` port buffer drives
the core gate's enable gate apart from the reset tree, and the routed round repairs hold to the flow's 15
ps margin.

From a clean checkout of that commit, ``make signoff GRADE=gemv_compact NUM_THREADS=8`` rebuilt the
layout to the same ``final.def`` as run 023 (``79612b3d...``), the whole sign-off run ended in SIGNOFF
PASS, the project's own checks passed, and ``signoff run signoff/gemv_compact.toml --release`` passed
with 30 checks. From the same checkout ``gemv``, ``gemv_fast``, ``gemv_eco1``, ``gemv_b`` and
``gemv_b_eco2`` rebuilt to their released ``final.def`` (``00b2467b...``, ``8bbafb87...``,
``0272ebf9...``, ``c331d570...``, ``aee6d789...``), and the whole sign-off runs and own checks of all
five were repeated, each ending in SIGNOFF PASS (run 024, ``runs/024-release-1.5.rst``). With it, ``make ci`` holds the derivative's flow
through placement, its proof and its early run (18 steps in 269 s from a clean checkout), and the README
names releases by commit.

.. figure:: gemv_compact_units.png
   :width: 80%

   The compact derivative by unit, with the macros outlined (run 023)

Release 1.4: ECO 2
------------------

Release 1.4 is commit ``6fa67e7``. It adds ECO 2, ``GRADE=gemv_b_eco2``: bit 47 of
``r_data`` becomes a sequence bit (n mod 2 for the n-th result after a reset, covered by bit 46's parity),
made on revision B's routed layout in metal alone. Three spare cells of module 12 and three existing cells
are rewired, no cell is added, removed, moved or resized, and 13 nets are routed again; the masks that
differ from revision B are M2 to M6 and V1 to V5. The RTL, bench and model change only through
``eco/eco2_rtl.patch`` and ``eco/eco2_bench.patch`` on top of ECO 1's.

From a clean checkout of that commit, ``make signoff GRADE=gemv_b_eco2`` rebuilt revision B's layout to its
``final.def`` (``c331d570...``) and ECO 2's to the same ``final.def`` as run 020 (``aee6d789...``), the whole
sign-off run ended in SIGNOFF PASS (30 checks with ``record``), the project's own checks passed, and
``signoff run signoff/gemv_b_eco2.toml --release`` passed as well. From the same checkout ``gemv``,
``gemv_fast`` and ``gemv_eco1`` rebuilt to their released ``final.def`` (``00b2467b...``, ``8bbafb87...``,
``0272ebf9...``), and the whole sign-off runs and own checks of revision B, ``gemv``, ``gemv_fast`` and ECO 1
were repeated, each ending in SIGNOFF PASS (run 021, ``runs/021-release-1.4.rst``).
With it, the metal-only rehearsal of release 1.3 was retired, ``make ci`` runs the levels side by side
(267 s from a clean checkout), and the release history moved here from the README.

.. figure:: gemv_b_eco2_patch_zoom.png
   :width: 90%

   ECO 2: the three used spares of module 12 (red), the three rewired cells (orange) and the wires of the
   13 changed nets, beside the ROB memory

Release 1.3: revision B
-----------------------

Release 1.3 is commit ``f0b12c3``. It adds revision B, ``GRADE=gemv_b``: the 1.12 GHz
macro with ECO 1's parity built afresh from synthesis through routing, in the released outline, pins, pin
order, macro places, power grid and clock structure, with 88 modules of spare cells (1,144 cells, 2.2% of
the standard cells) for later metal-only fixes. It is a drop-in for the slot of ``gemv`` and ECO 1
(``doc/integration.rst``, Revision B). The spares are a flop, two inverters, a buffer, NAND, NOR, AOI22,
OAI22, AO22, XOR, XNOR and a full adder a module, with their own tie cell; every logic cell has a whole
module within 17.4 um (limit 19.7 um, ``scripts/spares.py``), and the list of modules with their free pins
is a hand-off view (``doc/gemv_b_spares.txt``). The map is ``doc/gemv_b_spares.png``.

From a clean checkout of that commit, ``make signoff`` for ``gemv_b``, ``gemv``, ``gemv_fast`` and ``gemv_eco1``
rebuilt the four layouts to the same ``final.def`` as runs 016, 011, 012 and 014, each whole sign-off run
ended in SIGNOFF PASS with the same figures (30 checks for revision B: setup +20.6 ps, hold +10.0 ps), the
project's own checks passed for all four, and ``signoff run signoff/gemv_b.toml --release`` passed as well
(run 017, ``runs/017-release-1.3.rst``; the layout's own run is run 016). Later commits change documents
only but for the metal-only rehearsal below.

After the release, a metal-only rehearsal (``make metal-rehearsal GRADE=gemv_b``, run 018) rewired two
spares on revision B's routed layout with changes that keep the function: a spare inverter took an
inverter's job and a spare buffer went on a net. No cell was added, moved or resized, the 6 changed nets
were routed again (53 nets have other wires, neighbours included), and the whole sign-off run of the result (``signoff/gemv_b_metal.toml``, whose frozen table holds
the base layers, clock tree, pins and ports to revision B) ended in SIGNOFF PASS. A functional fix on the
spares is the next job.

.. figure:: gemv_b_spares.png
   :width: 90%

   Revision B's 88 spare modules over the placement

Release 1.2
-----------

Release 1.2 is commit ``6a5e9ea``. It adds ECO 1 and changes neither grade's RTL, bench,
model or stage scripts. From a clean checkout of that commit, ``make signoff`` for ``gemv``, ``gemv_fast`` and
``gemv_eco1`` rebuilt the three layouts to the same ``final.def`` as runs 011, 012 and 014, each whole sign-off
run ended in SIGNOFF PASS with the same figures (30 checks passed for ECO 1, 29 for each grade), the
project's own checks passed for all three, and ``signoff run signoff/gemv_eco1.toml --release`` then passed
as well (run 015). Later commits change documents only.

ECO 1: parity on the result stream
----------------------------------

With ECO 1, bit 46 of ``r_data`` is the even parity of the other 63 bits, so every word on the result port,
offered or held, has an even number of ones (``doc/interface.rst``, Builds and bit 46). Only the 1.12 GHz
macro with ECO 1 (``GRADE=gemv_eco1``, release 1.2) carries the parity bit: ``gemv`` of releases 1.0 and 1.1
and ``gemv_fast`` keep bit 46 at 0.

The change is one patch of the RTL and one of the bench and model in ``eco/``, which make applies to a copy
of the sources in ``build/eco1/src/``; the released ``rtl/``, ``tb/`` and ``model/`` stay as they are, and
``make signoff GRADE=gemv`` still rebuilds the released layout. ``make layout GRADE=gemv_eco1`` builds the
released layout first, synthesizes the patched copy, gives that netlist the released scan structure and
reads it into the released routed database with the router's netlist update (see ``tools/``). Every released
cell stays locked in its place; 46 new cells (a parity tree of full adders and XOR gates, and the output
register's mux, all LVT) go into former fill sites beside the ROB memory, 3 cells go, and only the nets
whose pins changed are routed again. The two flops that take bit 46 were already built, scanned and
clocked in the release, so the chains and the clock tree do not change. The base has no spare cells, so
ECO 1 changes base layers as well as metal: it is not a metal-only change.

The ECO's whole sign-off run (``signoff/gemv_eco1.toml``, with a frozen table against the released
``final.def``) ended in SIGNOFF PASS: placement, pins, pin order, outline, clock tree and ports unchanged but
for the 3 removed cells, setup +12.8 ps at SS, hold +10.5 ps at FF (run 014 on commit ``01a65d0``, repeated
from a clean checkout with its ``--release`` run in run 015). ``doc/handoff.rst`` has the
ECO's figures and ``doc/integration.rst`` what the top level changes to take it.

.. figure:: gemv_eco1_patch_zoom.png
   :width: 90%

   ECO 1's 46 new cells (red) beside the ROB memory, over the released placement

Release 1.1
-----------

Release 1.1 is commit ``0a46e5a``. It adds the 1.2 GHz grade ``gemv_fast`` and changes no
RTL. From a clean checkout of that commit, ``make signoff`` rebuilt ``gemv`` to the same ``final.def`` as run 011
and ended in SIGNOFF PASS with the same figures, ``make signoff GRADE=gemv_fast`` rebuilt the grade to the
same ``final.def`` as run 012 and ended in SIGNOFF PASS at 833 ps, the project's own checks passed for both,
and ``signoff run signoff/gemv_fast.toml --release`` then passed as well (run 013). Later commits change
documents, the tool notes and a CI check only.

Release 1.0
-----------

Release 1.0 is commit ``9e548a1``. From a clean checkout of that commit, ``make signoff`` rebuilt the layout
(the same ``final.def`` as run 007, sha256 ``00b2467b...``), ran the whole sign-off command to SIGNOFF PASS and
passed the project's own checks, and ``signoff run signoff/gemv.toml --release`` then passed as well (run 011
in ``runs/``). The hand-off report is ``doc/handoff.rst``, and the views and their use are in
``doc/integration.rst``.

.. figure:: gemv_units.png
   :width: 90%

   Placed cells by unit: banks west in mirrored pairs, input stage and dispatcher between them, slices in the hub, lanes and ROB east

Speed grade gemv_fast
---------------------

``make GRADE=gemv_fast ...`` builds the 1.2 GHz grade in ``build/fast/`` from the same stage scripts, with
``flow/settings_fast.tcl`` read after the shared settings and ``signoff/gemv_fast.toml`` as its sign-off
configuration. It keeps the released pins and inner floorplan, builds its clock tree of SLVT buffers and
lets timing repair use SLVT where a path needs it (7.57% of cells). Its whole sign-off run ended in SIGNOFF
PASS at 833 ps (run 012 on commit ``8f713e7``, repeated from a clean checkout in run 013), and its abstract differs from the released one only in its
obstructions. ``doc/plan.rst`` gives the Vt policy, ``doc/integration.rst`` what the top level changes to swap
the grades, and ``doc/handoff.rst`` the grade's figures.

.. figure:: gemv_fast_units.png
   :width: 90%

   Placed cells of gemv_fast by unit, in the released floorplan
