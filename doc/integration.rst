Cloudberry-GEMV integration notes
=================================

``gemv`` is delivered as one flat ASAP7 hard macro, placed 64 times on the die. Each instance takes its
weight stream from the weight-gather DMA on its west side and sends ``{tag, row, INT32 partial}`` results to
the reduction network on its east side. The behaviour at the ports, with every rule that verification uses,
is in the specification (Cloudberry-GEMV interface). These notes give what the top level needs to place,
connect, time and test the macro.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - Ports
     - Side
     - Layers
     - Placement
   * - ``w_valid``, ``w_type[1:0]``, ``w_data[127:0]``, ``w_ready``
     - west
     - M4, M6
     - in the band between the north and south bank rows
   * - ``r_valid``, ``r_data[63:0]``, ``r_ready``
     - east
     - M4, M6
     - at mid-height
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5, M7
     - east of the south bank row, ``clk`` at the hub's column
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps over the whole macro

Signals inside the macro route on M1 to M7, and M8 and M9 carry its power grid, so no top-level signal
crosses the macro. The exact pin coordinates are in the LEF.

Clock and reset
---------------

* ``clk`` is the only clock. It runs at 893 ps in functional mode and at 5 ns in scan shift, with 27 ps setup
  and 8 ps hold uncertainty. The macro gates its own clock, so the top delivers it ungated.
* The clock insertion delay to the port registers is in the Liberty view. The port budgets count from the
  port registers' mean clock arrival, so the top balances its flops at the neighbours against that arrival.
* ``rst_n`` is synchronous and active low. The top drives it from a flop on the same clock, since the macro
  retimes it with two flops but does not synchronize it. One edge that samples it low resets the macro, and
  ``w_ready`` rises 12 edges after the last such edge. There is no other reset and no partial reset.
* The macro's state is unknown until its first reset. The top holds ``w_valid`` low and ignores ``r_valid``
  until then.

Port budgets
------------

The neighbour on each side takes the stated share of the period, and the macro keeps the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - ``func`` (893 ps)
     - ``shift`` (5 ns)
   * - ``w_valid``, ``w_type``, ``w_data`` in, ``w_ready`` out
     - 400 ps outside
     - 2,000 ps outside
   * - ``r_ready`` in, ``r_valid``, ``r_data`` out
     - 445 ps outside
     - 2,000 ps outside
   * - ``rst_n``, ``scan_in`` in, ``scan_out`` out
     - 446.5 ps outside
     - 2,000 ps outside
   * - ``scan_en`` in
     - held 0
     - 2,000 ps outside

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output against a 10 fF load. The top's
driver and load at each pin must be no weaker and no heavier. ``w_ready`` and ``r_valid`` come straight from
flops. ``w_valid`` and ``r_ready`` end on flops and, for ``w_valid``, on the enable of the input stage's
clock gate, whose setup arc is in the Liberty view. So both streams can transfer in every cycle with no
combinational path through the macro.

Power
-----

``VDD`` and ``VSS`` are M9 straps across the macro, and the top's grid connects to them from above or along
them. Inside, the grid runs M1 and M2 rails, M5 straps, M6 and M7 strap pairs at 8.1 um and M8 and M9
strap pairs at 16.2 um.

The macro's static IR drop is held to 3% per rail, measured from its M9 pins, with its cells at the sustained
workload's power and 1.2 mW for each bank macro and 0.8 mW for the ROB macro. Drops add through the levels,
so the top must keep the drop from the bumps to these pins within the chip's budget less this 3%. Both SRAM
models are typical only, so the macro's power and IR figures are estimates.

Most of the 64 engines sit idle between tokens. An idle engine closes its core clock gate, and its
standard-cell power is at most 15% of its power in the sustained workload.

Scan
----

The macro has full scan on 8 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` as the
shift enable. Shift runs at 200 MHz. Every scan flop is of the ``SDFH*`` family with only a QN output, so each
stage inverts, and the length and inversion of each chain come from stitching and are delivered with the
views. During shift the memories are neither read nor written and every clock gate is open. Capture is an
ordinary functional cycle with ``scan_en`` low. Every chain ends on a flop that reset clears, so
``scan_out`` is known after reset. A reset must follow scan before functional use, since shift destroys the
functional state. From the first cycle with ``scan_en`` at 1 until ``w_ready`` rises after the reset that
follows, the stream ports are not specified: the sender keeps ``w_valid`` low and the receiver ignores
``r_valid``.

Hand-off views
--------------

``make handoff`` builds every view from the routed database into ``build/handoff/``, and ``make layout``
builds the database and the views from a clean checkout. Each timing view is written in a session of its
own with only its corner loaded, from constraints without driving cells. ``manifest.txt`` beside the views
holds their SHA-256 sums.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - View
     - File
     - Contents
   * - GDS
     - ``gemv.gds``
     - the macro's layout. The kit ships no layout for the two SRAM macros, so the GDS refers to them by
       name and the top merges them.
   * - LEF
     - ``gemv.lef``
     - outline, pins with layers, and blockages of M1 to M9
   * - Liberty
     - ``gemv_SS.lib``, ``gemv_FF.lib``
     - timing views at SS and FF, with the port arcs and the clock insertion delay
   * - netlist
     - ``gemv.v``
     - the final Verilog netlist with scan stitched
   * - SPEF
     - ``gemv_SS.spef``, ``gemv_FF.spef``
     - parasitics extracted from the final layout. The kit has one set of extraction rules, so both files
       hold the same values.
   * - SDC
     - ``gemv_func.sdc``, ``gemv_shift.sdc``
     - constraints of the modes ``func`` (893 ps) and ``shift`` (5 ns), with the port budgets counted from
       the port registers' mean clock arrival
   * - scan chains
     - ``gemv_scan_chains.txt``
     - each chain's stages in order from ``scan_in[i]`` to ``scan_out[i]``, one instance a line, with the
       inversion counted from ``scan_in`` to each stage's output

The chains of the release layout:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Length
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,154
     - same polarity
   * - 1, 2, 3
     - 1,155
     - inverted
   * - 4
     - 1,154
     - same polarity
   * - 5, 6, 7
     - 1,155
     - inverted

Speed grades
------------

The macro comes in two grades of one RTL, outline and pin set: ``gemv`` at 893 ps (release 1.0) and
``gemv_fast`` at 833 ps (1.2 GHz, from release 1.1). Both abstracts name the cell ``gemv`` with the same
ports, so either one fits the same slot, instance and wiring. ``make handoff GRADE=gemv_fast`` writes the
grade's views into ``build/fast/handoff/`` under the grade's name (``gemv_fast.lef``, ``gemv_fast.gds``,
``gemv_fast_SS.lib``, ``gemv_fast_FF.lib``, ``gemv_fast.v``, the SPEF, ``gemv_fast_func.sdc``,
``gemv_fast_shift.sdc`` and ``gemv_fast_scan_chains.txt``).

To swap one grade for the other, the top level changes:

* the view files of the macro: LEF, GDS, both Liberty views, netlist and SPEF. A library can hold one of
  the two, since both define ``gemv``;
* the clock period, 833 ps for ``gemv_fast``, and with it the ``rst_n`` and ``scan_in``/``scan_out``
  budgets, which are half the period (416.5 ps). The stream budgets stay 400 ps and 445 ps;
* the clock balance at the neighbours, since the grade's insertion delay to its registers is shorter
  (260.2 ps at SS against 299.5 ps). The Liberty views carry it;
* the SRAM power that the top's IR analysis assumes inside the macro, 1.29 mW a bank and 0.86 mW for the
  ROB macro at 1.2 GHz;
* the scan chain order, which comes from each grade's own stitching (chains of 1,153 to 1,156 flops in
  ``gemv_fast``).

The chains of ``gemv_fast`` (run 013):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Length
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,154
     - same polarity
   * - 1, 2
     - 1,155
     - inverted
   * - 3
     - 1,156
     - same polarity
   * - 4, 6, 7
     - 1,155
     - inverted
   * - 5
     - 1,153
     - inverted

Placement, pins, power straps and the routing over the macro stay as they are. ``scripts/compare_lef.py``
compares the two abstracts, which differ only in their obstructions:

::

   $ python3 scripts/compare_lef.py build/handoff/gemv.lef build/fast/handoff/gemv_fast.lef
   macro gemv, size 172.476 BY 133.65; 219 pins compared
     obstruction LVTN    10014 against   9209 rectangles, differs
     obstruction M1         17 against     17 rectangles
     obstruction M2        355 against    343 rectangles, differs
     ...
     obstruction M8         24 against     24 rectangles
     obstruction M9         11 against     11 rectangles
     obstruction SLVTN       0 against   3077 rectangles, differs
   compare_lef PASS: outline and pins equal; obstructions differ on 12 of 15 layers

The obstructions that differ are the cells' implant layers and the signal wires on M2 to M7. Outline, pin
names, directions, layers and shapes, including ``VDD`` and ``VSS``, are equal.

ECO 1: parity on r_data[46]
---------------------------

ECO 1 is a functional change of the 1.12 GHz macro, made on its released layout (release 1.2). With it,
``r_data[46]`` is the even parity of the other 63 bits, so every word on the result port, offered or held,
holds an even number of ones (specification, Builds and bit 46). ``gemv`` of releases 1.0 and 1.1 and
``gemv_fast`` keep bit 46 at 0. A receiver that checks parity counts the ones of each word it takes; an
odd count is a fault between the ROB's read port and its own flops. A receiver that does not check can
take every build alike, since no other bit, pin, budget or rate changes.

``make handoff GRADE=gemv_eco1`` writes the ECO's views into ``build/eco1/handoff/`` under the name
``gemv_eco1`` (``gemv_eco1.lef``, ``gemv_eco1.gds``, ``gemv_eco1_SS.lib``, ``gemv_eco1_FF.lib``,
``gemv_eco1.v``, the SPEF, ``gemv_eco1_func.sdc``, ``gemv_eco1_shift.sdc`` and
``gemv_eco1_scan_chains.txt``). The cell is still ``gemv``. To take ECO 1, the top level changes:

* the view files of the macro: GDS, both Liberty views, netlist and SPEF. The LEF's outline and pins are
  the released ones;
* its receiver of the result stream, if it is to check bit 46, and any model of the macro that expects
  bit 46 at 0.

Period, budgets, clock balance (insertion delay 299.4 ps at SS, as released), SRAM power for IR and the
scan chain order (the chain file equals the released one) stay as they are. The ECO adds 46 cells in
former fill sites, so the base layers of the macro change as well as its metal: it is not a metal-only
change, and a top that has taped out masks of the released macro needs new base masks for it.

::

   $ python3 scripts/compare_lef.py build/handoff/gemv.lef build/eco1/handoff/gemv_eco1.lef
   macro gemv, size 172.476 BY 133.65; 219 pins compared
     obstruction LVTN    10014 against  10028 rectangles, differs
     obstruction M1         17 against     17 rectangles
     obstruction M2        355 against    357 rectangles, differs
     ...
     obstruction M9         11 against     11 rectangles
   compare_lef PASS: outline and pins equal; obstructions differ on 10 of 13 layers

Revision B: ECO 1 built in, with spare cells
--------------------------------------------

Revision B (``gemv_b``, release 1.3) has the function of ECO 1, ``r_data[46]`` as the even parity of the
other 63 bits, built afresh from synthesis through routing into the released outline, pins, pin order,
macro places, power grid and clock structure. It adds 88 spare-cell modules (1,144 cells, 2.2% of the
standard cells) for later metal-only fixes. The cell is still ``gemv``, so revision B fits the slot of
``gemv`` and of ECO 1 with the same instance and wiring, and a receiver sees the same ports, budgets and
rate as with ECO 1.

``make handoff GRADE=gemv_b`` writes its views into ``build/revb/handoff/`` under the name ``gemv_b``
(``gemv_b.lef``, ``gemv_b.gds``, ``gemv_b_SS.lib``, ``gemv_b_FF.lib``, ``gemv_b.v``, the SPEF,
``gemv_b_func.sdc``, ``gemv_b_shift.sdc``, ``gemv_b_scan_chains.txt``) and the spare list
``gemv_b_spares.txt``. To take revision B in place of ``gemv`` or ECO 1, the top level changes:

* the view files of the macro: GDS, both Liberty views, netlist and SPEF. The LEF's outline and pins
  equal the released ones; only its obstructions differ;
* the clock balance at the neighbours, since the tree is new: insertion delay to the registers 295.4 ps
  at SS, 214.1 ps at TT and 168.7 ps at FF (released 299.5, 216.8 and 171.1 ps). The Liberty views carry
  it;
* the scan chain order and lengths (below), which come from revision B's own stitching with the spare
  flops in the chains; test patterns for ``gemv`` or ECO 1 don't apply;
* if taken in place of ``gemv``, its receiver of the result stream as for ECO 1 above.

Period, budgets and the SRAM power for IR stay as they are. Revision B is a new layout in every layer: a
top that has masks of ``gemv`` or of ECO 1 needs new base and metal masks for it. A later fix on its spares
changes only the metal masks and the views; the spare list names each module's place, cells and free pins.

The spare gates have every input on their module's tie-low cell and their outputs open, so they never
switch. The spare flops are scan flops behind the core clock gate with ``D`` tied low: in shift they are
stages of their chain, and a capture cycle loads 0 into each.

The chains of revision B (run 016):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Length
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,165
     - inverted
   * - 1, 2
     - 1,166
     - same polarity
   * - 3
     - 1,167
     - inverted
   * - 4
     - 1,164
     - same polarity
   * - 5, 6, 7
     - 1,166
     - same polarity

::

   $ python3 scripts/compare_lef.py build/handoff/gemv.lef build/revb/handoff/gemv_b.lef
   macro gemv, size 172.476 BY 133.65; 219 pins compared
     obstruction LVTN    10014 against  10460 rectangles, differs
     obstruction M1         17 against     17 rectangles
     obstruction M2        355 against    367 rectangles, differs
     ...
     obstruction M9         11 against     11 rectangles
   compare_lef PASS: outline and pins equal; obstructions differ on 10 of 13 layers

ECO 2: sequence bit on r_data[47], in metal on revision B
---------------------------------------------------------

ECO 2 (``gemv_b_eco2``, release 1.4) makes bit 47 of ``r_data`` a sequence bit: the n-th result after a
reset carries n mod 2, and bit 46's parity covers it (specification, Builds and bit 47). It is made on
revision B's routed layout in metal alone: three spare cells of module 12 and three existing cells are
rewired, and no cell is added, removed, moved or resized. The cell is still ``gemv``, in revision B's
outline, pins, pin order and clock tree.

``make handoff GRADE=gemv_b_eco2`` writes its views into ``build/eco2/handoff/`` under the name
``gemv_b_eco2``, as for revision B, with the spare list ``gemv_b_eco2_spares.txt``, which marks the three
used cells, and ``gemv_b_eco2_masks.txt``, the layers whose shapes differ from revision B's GDS. To take
ECO 2 in place of revision B, the top level changes:

* the metal masks M2 to M6 and the via masks V1 to V5, measured from the two GDS files layer by layer
  (``scripts/mask_layers.py``); every base layer, M1, M7 to M9 and V6 to V8 equal revision B's;
* the view files: GDS, both Liberty views, netlist and SPEF. The LEF's outline and pins equal revision B's;
  its obstructions differ on M2 to M6. The clock tree and its insertion delay (295.4, 214.1 and 168.7 ps
  at SS, TT and FF), the scan chains and their order are revision B's;
* the receiver of the result stream, if it is to check the sequence: it keeps an expected bit, set to 1
  at each reset of the macro, compares bit 47 of each word it takes with it and inverts it. A receiver that
  ignores bit 47 reads ECO 2 like revision B, since bit 46 stays the even parity of the other 63 bits.

Period, budgets and the SRAM power for IR stay as they are. ``r_data[47]`` now drives a spare XNOR as well
as its output buffer, so its clock-to-output in the Liberty views differs from revision B's; it keeps more
than 170 ps of its output budget at SS.

::

   $ python3 scripts/compare_lef.py build/revb/handoff/gemv_b.lef build/eco2/handoff/gemv_b_eco2.lef
   macro gemv, size 172.476 BY 133.65; 219 pins compared
     obstruction M2        367 against    367 rectangles, differs
     obstruction M3       3297 against   3298 rectangles, differs
     ...
     obstruction M7        944 against    944 rectangles
   compare_lef PASS: outline and pins equal; obstructions differ on 5 of 13 layers

Sign-off status
---------------

The views of release 1.0 come from commit ``9e548a1``, built by ``make signoff`` on a clean checkout, whose
whole sign-off run and ``--release`` run both ended in SIGNOFF PASS (run 011 in the run table). The
hand-off report gives the figures. The views of ``gemv_fast`` come from release 1.1, commit ``0a46e5a``,
built by ``make signoff GRADE=gemv_fast`` on a clean checkout, whose whole sign-off run and ``--release``
run both ended in SIGNOFF PASS at 833 ps (run 013). The views of ECO 1 come from release 1.2, commit
``6a5e9ea``, built by ``make signoff GRADE=gemv_eco1`` on a clean checkout, whose whole sign-off run and
``--release`` run both ended in SIGNOFF PASS (run 015). The views of revision B come from release 1.3,
commit ``f0b12c3``, built by ``make signoff GRADE=gemv_b`` on a clean checkout, whose whole sign-off run
and ``--release`` run both ended in SIGNOFF PASS (run 017, with the figures of run 016). The views of
ECO 2 come from release 1.4, commit ``6fa67e7``, built by ``make signoff GRADE=gemv_b_eco2`` on a clean
checkout, whose whole sign-off run and ``--release`` run both ended in SIGNOFF PASS (run 021, with the
figures of run 020). Every figure that involves the SRAM macros rests on their typical-only models and is an
estimate. The sign-off pending list is empty.

Compact derivative
------------------

The compact derivative (``gemv_compact``) has the function of ECO 2 (parity on ``r_data[46]``, the
sequence bit on ``r_data[47]``) and revision B's kind of spare modules, in a smaller outline for a new die.
Its ports, their behaviour, the period and the budgets are those of ECO 2. To take it in place of the
released macro, the top level changes:

* the outline: 153.846 x 119.340 um (released 172.476 x 133.650 um), so the 64 instances take 18,360 um2
  each in place of 23,051 um2;
* the pin places. Every pin keeps its side, its layer and its place in the released order along its edge.
  The west pins are packed between the bank rows, 47.17 to 72.17 um up the west edge (released 48.59 to
  85.60 um); the east pins keep their pitch, 7.104 um lower than released (44.43 to 54.16 um); the south
  pins keep their x (``clk`` at 84.96 um). The exact shapes are in ``gemv_compact.lef``;
* the power straps: VDD and VSS pins on M9, 1.6 um wide and 16.2 um apart as released, at x = 11.824 +
  16.2k um for VDD (k = 0 to 8) and 2.6 um west of each for VSS, over the height of the core. The top's
  grid must land on these places;
* the clock balance at the neighbours: insertion delay to the registers 302.0 ps at SS, 219.1 ps at TT and
  173.1 ps at FF (released 299.5, 216.8 and 171.1 ps). The Liberty views carry it;
* the receiver of the result stream, as for ECO 2, and the scan chain order (below);
* all masks and views.

The macro's static IR drop, measured from its M9 pins with the SRAM power of the specification, is
1.15% (VDD) and 1.22% (VSS), against 0.89% and 0.87% released, since its power density is 1.26 times the
released one. A top that budgets the drop across its own grid should take this figure.

The chains of the compact derivative (run 023):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Length
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 6, 7
     - 1,164
     - same polarity
   * - 3, 4
     - 1,165
     - inverted
   * - 5
     - 1,162
     - same polarity

Low-power revision
------------------

The low-power revision (``gemv_compact_lp``) has the compact derivative's function, ports and budgets and
draws less: 47.8 mW in the sustained workload at TT against 56.7 mW (sign-off's ``power_mw``; 6.9 mW of
the difference lies in the SRAM models and is an estimate, see the plan). A top that took the compact
derivative takes it by swapping the views alone:

* the outline and every pin are the compact derivative's. ``scripts/compare_lef.py`` on the two LEFs
  (run 025) gives ``compare_lef PASS: outline and pins equal; obstructions differ on 10 of 13 layers``: the
  die of 153.846 x 119.340 um, the 217 signal pins on their layers and places, and the VDD and VSS straps
  on M9 are equal, and the routing obstructions on M2 to M7 and the implant layers differ. Sign-off's
  ``frozen`` table (``outline``, ``pins``, ``ports`` against the compact derivative's ``final.def``) and
  ``check-layout`` hold the same;
* the clock insertion delay to the registers is 299.3 ps at SS, 216.1 ps at TT and 170.1 ps at FF
  (compact 302.0, 219.1 and 173.1 ps), 2.7 to 3.0 ps earlier. The Liberty views carry it, so a top that
  re-times with the new views needs no change of its own tree for this block;
* the scan chains keep their number, lengths and polarities (0, 1, 2, 6 and 7 of 1,164 flops, 3 and 4 of
  1,165 inverted, 5 of 1,162), but the order of the flops within them is new, so test patterns come from
  ``gemv_compact_lp_scan_chains.txt``;
* the static IR drop from the M9 pins, with the SRAM power of the specification, is 0.75% on the worst
  rail (compact 1.22%).

Inside the block, each SRAM's clock runs only in the cycles that access it, so a top that probes the
macros' clock pins sees gated clocks. The result stream, the reset rules and the scan ports behave as in
the compact derivative, and the project's proof compares the revision's synthesis with the compact
derivative's RTL at every register and port (``make equivalence-revision``).

Parity-protected derivative
---------------------------

The parity-protected derivative (``gemv_ras``) has the low-power revision's ports, budgets and rate, and
stores every weight word and ROB entry with parity. A row that reads a word failing its check leaves with
bit 46 inverted (interface specification, Parity-protected derivative). Run 027 gives 48.1 mW in the
sustained workload at TT against 47.8 mW. A top that took the low-power revision takes it by swapping the
views:

* the outline and every pin are the low-power revision's. ``scripts/compare_lef.py`` on the two LEFs
  (run 027) gives ``compare_lef PASS: outline and pins equal; obstructions differ on 11 of 13 layers``:
  the die of 153.846 x 119.340 um and the 219 pins are equal, and the obstructions on M1 to M7 and the
  implant layers differ. Sign-off's ``frozen`` table (``outline``, ``pins``, ``ports``) holds the same
  against the low-power revision's routed DEF;
* the clock arrival at the registers is 290.0 ps at SS, 210.3 ps at TT and 166.2 ps at FF (sign-off's
  figures; the low-power revision's, in its own report above, are 299.3, 216.1 and 170.1 ps), carried by
  the Liberty views;
* the scan chains keep their number and hold 1,171 to 1,173 flops each (9,377 in all, 65 more), in a new
  order, so test patterns come from ``gemv_ras_scan_chains.txt``;
* the static IR drop from the M9 pins is 0.83% on the worst rail (run 025: 0.75%).

The receiver's only change is what it does with a word of odd parity: it was a fault on the result wires,
and it may now also be a poisoned row. Either way the receiver drops the sum; to have the row computed
again the sender sends its token again, the ACT and then its ROWs. A receiver that checks no parity sees
no change in format, and a poisoned row reads as a wrong sum, as any fault in an earlier build.
