Cloudberry-GEMV plan
====================

``gemv`` is one flat ASAP7 hard macro on one core clock at 1.12 GHz (893 ps). It stages each predicted-active
weight row in eight single-port banks, computes it on one of ``LANES`` dot-product lanes against a shared
activation slice, and releases ``{tag, row, INT32 sum}`` in arrival order through a reorder buffer (ROB).
What is seen at the ports is set by the specification (Cloudberry-GEMV interface).

Data moves west to east, and the floorplan follows it, with the input stream and weight banks in the west,
the hub (slice registers, crossbar, bank arbiters) in the middle, the lanes east of the hub, and the ROB and
the result port at the east edge.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``gemv``
     - top, instances only
   * - ``gemv_ingress``
     - input skid buffer, packet parser, CFG registers, row header capture, bank write beats, ACT beats to the
       slice registers
   * - ``gemv_dispatch``
     - slot allocation, row index table, per-lane row queues, round-robin deal, work stealing, epoch gating
   * - ``gemv_arbiter`` (x8)
     - one per bank, write first, then round-robin over lanes
   * - ``gemv_bank`` (x8)
     - bank pipeline registers, address and write-data select, read register, SRAM wrapper
   * - ``gemv_slice``
     - three 1,024-bit activation slice registers (one per epoch) and a 32-bit word select per lane
   * - ``gemv_xbar``
     - read-data return from eight banks to ``LANES`` lanes, 32 bits
   * - ``gemv_lane`` (x ``LANES``)
     - word pointer and request, operand registers, 4-way INT8 dot product, INT32 accumulator, result holding
       register
   * - ``gemv_rob``
     - completion arbiter, valid bits, release pointer, credit count, ROB SRAM wrapper, output skid buffer
   * - ``gemv_power``
     - idle detection and the core clock gate's enable
   * - ``gemv_reset``
     - ``rst_n`` retiming flops, reset stretch, gate force-open, per-unit reset registers
   * - ``gemv_bank_sram``, ``gemv_rob_sram``, ``gemv_clock_gate``
     - wrappers for ``fakeram7_256x32``, ``fakeregfile_64x64`` and the ``ICGx*_ASAP7_75t_R`` cell

``LANES`` is set in ``gemv_pkg`` (planned 8, accepted 6 to 10) after the first synthesis, to land nearest
48,000 placed cells. Every unit is written for any value in that range.

The requirements name one shared 1,024-bit slice register. We keep it shared by all lanes but build three,
one per epoch. With one register every token boundary stalls all lanes for a row time (design review,
finding 2). With two, a stream of 3-row tokens stalls at every boundary while the rows of the token before
last finish, and runs at about 13.5 cycles a row (design review, case 22). With three, the stream alone sets
the pace of such a stream, 11.7 cycles a row.

Slots and banks
---------------

A ROW takes the next slot, 0 to 63 in arrival order, when its header is parsed. The slot is both the bank
staging slot and the ROB entry, and it is freed when the ROB reads that result out. Slots are allocated and
freed in order, so an allocation pointer, a release pointer and a count are all the state. A header waits
while 64 slots are held.

Word w (0 to 31, four weights) of slot s is stored in bank ``(w + s) mod 8`` at address ``4s + w/8``. Each
bank holds 64 slots of 4 words, which fills its 256 words. A weight beat carries words 4j to 4j+3, so it
writes four different banks in one cycle and the next beat writes the other four. The rotation by slot
spreads the first words of consecutive rows over all banks, so lanes that start together do not all ask for
one bank.

A write takes its bank before any lane read. A row is queued only once its last write has reached the SRAM
or is ahead of every read in that bank's pipeline, so a read never sees old data.

Dispatch and stealing
---------------------

Rows are dealt round-robin to the enabled lanes' queues in arrival order. A queue entry is the row's slot,
and the row index and epoch stand in a table by slot. The queues together hold 64 rows.

Each cycle the dispatcher serves one enabled lane that asks for work, round-robin. A lane takes its own
queue's head. A lane whose queue is empty takes the head of the most loaded queue (its oldest unstarted row),
lowest lane index on a tie. Only a row whose epoch register is loaded is taken, so a lane never holds a row
it cannot start (finding 13). A lane that is masked off never asks (finding 12). Since one request is served
a cycle, an owner's pop and a steal never meet on one queue.

Arbitration loop
----------------

Each lane holds a registered request ``{bank, address}`` for its next word. In one cycle each bank's arbiter
grants the write or one lane, the grant returns to the lane, and the lane selects its next request, the
following word if granted and the same word if not. Within a row the following word is in the next bank. At
a row boundary it is word 0 of the next row, in bank ``s' mod 8`` of that row's slot, so the lane holds its
next row before its last word (finding 11).

The architecture fixes this loop at one cycle, from lane request through grant back into the next request.
Pipelined Lattice and Wave Digital Recursive Filters, section 1.2 (Iteration Bound and Retiming), bounds the
period of a loop by its computation time divided by the delays in it. This loop has one delay, the request
register, so its whole logic must fit in one period and no register can be added without halving each
lane's request rate. Retiming can still move logic out of the loop. Both candidates for the next request
are computed ahead from registered state, the bank field is held one-hot, and the grant drives only the
final two-way select. What stays in the loop is the request wire to the hub, the arbiter's priority logic,
the grant wire back and one multiplexer (about 12 gate levels and two wires of 50 to 80 um). Each arbiter
keeps a thermometer mask of the lanes after the last one granted, and runs the lowest-request search over the
masked and the unmasked requests in parallel, so the mask only picks one of the two results. The arbiters sit
in the hub, between the banks and the lanes.

Read pipeline and lanes
-----------------------

The read path is:

* cycle 0, the grant and ``{lane, address}`` are registered in the bank's pipeline register,
* cycle 1, the address is at the SRAM pins and captured at the end of the cycle,
* cycle 2, the SRAM data is registered in the hub,
* cycle 3, the crossbar selects it into the lane's weight operand register.

That is three cycles from grant to operand register against the architecture's five, which leaves one more
register stage for wire if placement needs it. The activation word is selected in the hub one cycle ahead,
from the lane's delayed word index and the register of the row's epoch, and registered there. The next
cycle then holds only the wire to the lane's activation operand register, which the word reaches together
with its weight word.

A lane has operand registers, four signed 8x8 products (registered), a four-input adder tree (registered)
and the accumulator. The accumulator is a first-order recursion, and section 1.3 (Pipelining) of the same
reference shows that registers added inside such a loop only lengthen its period in samples. So only the
32-bit add stays in the loop, and the products and tree are pipelined outside it. A row takes at least 32
cycles, and rows run back to back. On the last word the sum and row index go to the holding register and
from there through the completion arbiter to the ROB write port. The largest magnitude, all elements at
-128, is +2^21 and needs 23 signed bits, so the INT32 accumulator never wraps (finding 14).

ROB
---

The ROB macro holds ``{row, sum}`` at the row's slot. The completion arbiter serves the full holding
registers round-robin, and a write sets ``valid[slot]`` one cycle later. When ``valid[head]`` is set and the
output skid buffer has an entry not already promised to a read in flight, the ROB reads ``head``, clears
``valid[head]`` and frees the slot. The credit count tracks those entries (finding 4). A read never meets a
write on one entry, because the valid bit follows the write by a cycle.

The credit count also defines "outstanding" for the rest of the engine. A row is outstanding from its header
until its result has entered the output buffer, and a result read from the SRAM but not yet in the buffer
still counts. The idle term of the core clock gate and the CFG wait both use this condition, so a result in
transit is neither stopped by the gate nor given a new tag.

Activation epochs
-----------------

Three slice registers hold one ACT each, one for each value of an epoch that counts 0, 1, 2 and wraps. A
ROW carries the epoch current at its header, and its lane reads that epoch's register. The first ACT after a
reset loads the epoch 0 register and leaves the epoch at 0. Every later ACT advances the epoch and loads the
register of the new epoch, after waiting at its first beat until no row of that epoch is queued or still to
make an activation read. The choice is taken from the current register's loaded flag, which the previous
ACT's last beat sets in the same edge, so an ACT that follows in the very next cycle still advances. The new
epoch's loaded flag is cleared at that first beat, once the wait is over, and set again at the last beat. A
counter per epoch tracks those rows. It counts 0 to 64 (7 bits), because one token can hold every slot.

The epoch of a row travels down the lane's read pipeline with its word index, so the last word of a row and
the first word of the next row, granted in consecutive cycles, each select the register of their own token.
Reset clears the epoch to 0, the three loaded flags and the three counters.

So a token's rows start as soon as its ACT has landed, and the stream stalls only when the token three back
is still in flight. After reset no register is loaded, so rows that arrive before the first ACT wait for it
and then use it (finding 3).

Configuration
-------------

A CFG beat waits in the parser until no row is outstanding and the output buffer is empty, then writes the
tag and lane mask in one cycle. The tag is added to each result as it leaves. That is safe because the tag
cannot change while a result is outstanding or buffered.

Reset
-----

``rst_n`` is retimed by two flops in ``gemv_reset`` and fanned out through per-unit reset registers, each
placed at its unit. The internal reset is stretched to a fixed length that outlasts the clock gates' enable
latency, and the gates' force-open term is taken from the first retiming flop. Every clock gate is held open
from that flop's assertion until at least two edges after the unit reset registers are released. So a
one-cycle ``rst_n`` reaches every register of an idle engine whose gates were closed (finding 5).

The ``w_ready`` and ``r_valid`` flops are cleared by the sampled ``rst_n`` itself, through one gate level,
so both fall at E0 (finding 15). Their clear terms are ``~rst_n | ~rst_seen_n | input_rst`` and
``~rst_n | ~rst_seen_n | rob_rst``, where ``rst_seen_n`` is the first retiming flop and ``input_rst`` and
``rob_rst`` are the unit reset registers. So the clear holds without a gap from E0 until the unit reset is
released, also for a pulse of one to four edges in mid-traffic. The root-level gate of the input stage is enabled while ``rst_n`` is low,
so ``w_ready`` is cleared at E0 even when the input side is idle and its gate closed.

Of the 12 edges (``RESET_RELEASE_CYCLES``) from E1 to the rise of ``w_ready``, two are the retiming flops,
eight the stretch counter, one the unit reset registers and one the ``w_ready`` flop. The force-open term
reaches the gates through their registered enable and the ICG latch, so every gate passes every edge from
E0+2 on. A one-cycle pulse therefore gives every unit register ten reset edges with its gate open, and the
gates stay forced open for at least the two edges after the unit registers release at E1+12.

Reset clears the control state listed in the specification. The bank and ROB contents, the slice data and
the datapath registers have no reset, since nothing reads them before they are written again.

Clock gating
------------

Every clock gate is a ``gemv_clock_gate``, an ``ICGx*_ASAP7_75t_R`` with SE on ``scan_en``. The gates form
three levels:

* Root. The core clock gate stands right after the root buffer of ``clk`` and stops everything but
  ``gemv_reset``, ``gemv_power`` and the input stage. Its enable is registered next to the gate. It is low
  while the engine is idle (as the specification defines it) and forced high during reset. A low ``rst_n``
  also opens it directly, so ``r_valid`` clears at E0 even from a power-up state in which the enable flop
  holds the gate closed (found by the gate-level simulation from a random start). That direct term is a
  path from the ``rst_n`` port to the ICG's enable in the same cycle, and is among the least slack paths
  of the layout (about 35 ps at SS), so its margin is watched in every run.
* Input stage. A root-level gate of its own clocks the input skid buffer and ``w_ready``. It is enabled by
  ``w_valid``, a held beat, a low ``rst_n`` or the force-open term.
* Units. Gates below the core gate clock each lane, each bank, the slice registers, the queues and the ROB.
  Synthesis infers register-level gates below them. Synthesis ties their test enable low, and the scan
  swap moves it to ``scan_en``, so every register behind a gate shifts. The output skid buffer and ``r_valid`` take no unit
  gate.

A beat leaves the input skid buffer only on an edge that the parser receives, when the parser is ready and
the registered core enable is high. A held beat or a high ``w_valid`` counts as not idle, so the gate opens
within two cycles and nothing is lost in the cycle it closes (finding 1).

All port registers (both skid buffers, ``w_ready``, ``r_valid``) sit one gate below the root, the input
stage behind its own gate and the output stage behind the core gate only. Sign-off holds each port register
near their mean clock arrival (for ASAP7 within 5% of the period or 30 ps), and a difference of two gates
and a deeper tree would have cost 80 to 100 ps (finding 7). Lanes and banks hang below the same root gate,
so the gate adds the same delay to both, and the SRAM clock pins are balanced with the flops that drive and
capture them.

Scan
----

Every flop is a scan flop of the ``SDFH*`` family, which has only a QN output, so every stage of a chain
inverts. The flops are swapped after the floorplan and stitched by location into 8 chains after global
placement, chain i from ``scan_in[i]`` to ``scan_out[i]``. Each chain ends on a flop that reset clears, so
``scan_out`` is known after reset (finding 16). The RTL carries the scan ports with ``scan_out`` tied low
until stitching. ``scan_en`` drives SE of every clock gate and of every scan flop through its own buffer
tree, and it holds bank ``ce_in`` and ``we_in`` and ROB ``wen_in`` and ``ren_in`` low, so a shift never
writes a memory.

Clocks and modes
----------------

There is one clock, ``clk`` (SDC clock ``clk``), with 27 ps setup and 8 ps hold uncertainty in both modes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Mode
     - Period
     - Constraints
   * - ``func``
     - 893 ps
     - ``scan_en`` held 0 by case analysis. Port budgets as in the specification.
   * - ``shift``
     - 5 ns (200 MHz)
     - ``scan_en`` left free and timed with 40% of the period, so the test-enable paths are checked
       (finding 8). Every port has 40% of the period.

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF. Both SRAM models are typical
only (218 ps clock to output, 50 ps setup and hold), so they are timed with a 10% derate and every timing or
power figure that involves them is an estimate.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 24 18 40

   * - Instance
     - Macro
     - Size
     - Use
   * - ``u_bank[0..7]``
     - ``fakeram7_256x32``
     - 8.36 x 42.0 um
     - 64 slots x 4 words a bank, single port
   * - ``u_rob_mem``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0 um
     - ``{row, sum}`` a slot, one read and one write port on ``clk``

The kit's fakeram model ORs writes into the array and its regfile model has the wrong ports, so the project
keeps its own behavioural models of both in ``macros/``.

Floorplan
---------

The core size follows from the cell area at the starting utilization. At the first estimate of 5,300 um2 of
cells, the macros add 8 x 351.1 + 234.1 = 3,043 um2, and at 46% the core is (5,300 + 3,043) / 0.46 = 18,140
um2. A 1.3:1 landscape rectangle of that area is about 154 x 118 um.

.. note::

   Synthesis replaced the estimate, and ``LANES`` was set from routed cell counts, taps and fill aside,
   each taken from a full layout of the same flow (run records 006 and 007).

   .. list-table::
      :header-rows: 1
      :widths: 40 20 40

      * - Slice registers, lanes
        - Routed cells
        - Core at 46% (um)
      * - two, 10
        - 50,792
        - 167.778 x 129.060
      * - three, 8
        - 49,481
        - 168.156 x 129.330
      * - three, 9
        - 55,297
        - 173.070 x 133.110

   The third slice register and the wider word select of each lane cost about 7,200 placed cells at 10
   lanes, and a lane costs about 5,800 routed cells. With three registers ``LANES`` is 8, the planned
   value and the one nearest 48,000. Synthesis then gives 6,956 um2 of cells with the scan flops counted,
   and the core at 46% is (6,956 + 3,043) / 0.46 = 21,737 um2. The outline below is frozen with the RTL.

   .. list-table::
      :widths: 40 60

      * - Lanes
        - 8
      * - Core (um)
        - 168.156 x 129.330 (1.300:1), 21,748 um2, 46.0% at the floorplan
      * - Die (um)
        - 172.476 x 133.650, 23,051 um2
      * - Hub
        - 42.5 um wide at full height, between the bank column and the lanes
      * - Placed cells, routed
        - 49,481 standard cells (taps and fill aside) and 9 macros in run 007

   RTL freeze is declared at commit ``3120cda``, with this outline. The floorplan takes the core from its
   settings from then on, and reports the size that the netlist would give at 46%. An RTL change after the
   freeze needs a reason from a report, a review or a failing test.

::

    north +--------------------------------------------------------------+
          | [B0]ch[B1] [B2]ch[B3] |                  |                   |
      w_* | ingress   dispatch    |  hub: slices,    |  lanes       [ROB]| r_*
     west |                       |  act select,     |  L0..L7       out | east
          |                       |  xbar, arbiters  |                   |
          | [B4]ch[B5] [B6]ch[B7] |                  |                   |
    south +---------------------- clk rst_n scan ------------------------+

* Banks stand flush with the north and south core edges in mirrored pairs whose pin edges face a shared
  channel of at least 14 um. The channel holds the bank pipeline registers and the hold buffers that the
  SRAM inputs need. A pair is 8.36 + 14 + 8.36 = 30.7 um wide, so two pairs make a bank column of about
  62 um and the hub starts east of it (finding 10).
* The band between the bank rows, 118 - 2 x 42 = 34 um high at the first estimate, holds the ingress and the
  dispatcher. The hub takes the next 40 um or so at full height. The lanes stand in two columns east of it,
  and the ROB macro stands near the east edge with its pin edge facing west and the output skid buffer
  between it and the east pins.
* The macros block M1 to M4, so the west pins (M4 and M6, 132 of them) stay in the band between the bank
  rows. The east pins (66) are on M4 and M6 at mid-height. The south pins (19) are on M5 and M7, east of the
  south bank row, with ``clk`` at the hub's column.
* Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 straps (also over the macros' M4 power
  pins), M6 and M7 strap pairs at 8.1 um, M8 and M9 strap pairs at 16.2 um, and the block's power pins on
  M9.
* Static IR drop is at most 3% per rail, analysed with 1.2 mW for each bank macro and 0.8 mW for the ROB
  macro (10.4 mW in all) on top of the cells' power in the sustained workload.

.. figure:: gemv_units.png
   :width: 100%

   Placed cells of run 007 by unit, with the SRAMs outlined (``make doc-picture`` draws it from the placed
   DEF). Lanes 0 to 7 in red, green, blue, orange, purple, cyan, magenta and lime, the activation slices
   pink, the dispatcher lavender, the input stage cream, the banks and arbiters teal, the ROB brown, the
   clock tree yellow, and repair buffers and top-level cells grey.

The placement follows the data flow. The input stage and the dispatcher fill the band between the bank
rows, the three slice registers take the hub at full height, and each lane forms its own cluster east of
the hub, with the ROB east of the lanes. The bank registers line the channels between the mirrored pairs.

Budgets
-------

Throughput
~~~~~~~~~~

A ROW is 9 beats, so the input allows one row per 9 cycles, and a token of n rows adds its 8-beat ACT, for
9 + 8/n cycles a row from the stream alone (11.7 at n = 3). Tokens of one or two rows cannot reach 12 cycles
a row on any design with this stream, so the goal applies to a sustained mix and to streams of tokens of 3
rows or more. The sustained runs' token mix averages 0.75 ``LANES`` + 2.25 rows a token, so the stream alone
sets 9.97 cycles a row at 8 lanes and 9.82 at 10.

The banks see 32 writes and 32 reads a row, 64 accesses on 8 ports, against 72 port cycles in the 9 cycles
of a ROW. While weight beats arrive, writes take half the banks in alternate cycles, so a reading lane gets
about 4 words in 7 cycles and a row takes about 56 cycles. ``LANES`` lanes then give one row per
56 / ``LANES`` cycles, 7.0 at 8 lanes and 9.3 at 6. At 8 lanes the lanes have room to spare. At 6 they run
close to the stream's pace, and catch up during each ACT, whose beats write no bank. Both stay under the
12.0 goal. With three slice registers a token's rows start when its ACT lands, and an ACT waits only for the
rows of the token three back. In a stream of 3-row tokens the last of those rows was accepted two tokens, or 70 cycles, before the ACT,
more than the 56 cycles a row takes in a lane, so the ACT's 8 beats are the only cost at a token boundary.

The specification's count starts at the 65th accepted ROW header because the first 64 headers fill the
slots at the input pace and would hide a slower steady state (finding 9).

Timing
~~~~~~

Of the 893 ps period, uncertainty takes 27 ps and flop setup about 20 ps, leaving 846 ps. The 5% OCV applies
to data and to the clock branches that launch and capture do not share. With about 300 ps of unshared clock
tree on each side, that costs about 30 ps, and the remaining 816 ps at a 5% data derate leaves about 775 ps of
nominal logic and wire a cycle (finding 17). The arbitration loop, the hub's activation select (a 96-to-1
choice of 32-bit words for each lane) and the multipliers are budgeted against it, and placed timing must be
within 5% of the period before RTL freeze.

Port budgets count from the port registers' mean clock arrival. ``w_valid`` and ``r_ready`` reach the skid
buffers' load enables through one gate level, inside the 893 - 400 - 27 = 466 ps and 893 - 445 - 27 = 421 ps
that the budgets leave (finding 6). The outputs have the same 466 ps and 421 ps for clock to output, the
wire and the port buffer, and a register whose clock arrives later than the mean loses the difference. So the
port registers are placed at their pins and at one gating depth.

Vt
~~

Flops, clock buffers and most logic are LVT. SLVT goes only on the worst paths (the arbitration loop and the
hub select first), at most 25% of cells. RVT goes where slack allows, to save leakage for the idle budget.

Idle power
~~~~~~~~~~

With the core gate closed, idle power is leakage plus the ungated branch (the clock root, ``gemv_reset``,
``gemv_power`` and the input stage's gate), a few dozen flops against several thousand. That is well under
the 15% of full load at the typical corner, where full load is the sustained workload. SLVT leakage counts
against this, which is one more reason to keep SLVT to the worst paths.

Speed grades
------------

The macro has two speed grades of the same RTL (frozen at ``3120cda``), outline and pins. ``gemv`` is the
released grade at 893 ps. ``gemv_fast`` closes at 833 ps (1.2 GHz) and can take the released macro's slot
at the top level. ``make GRADE=gemv_fast`` builds it in ``build/fast/`` from the same stage scripts, with
``flow/settings_fast.tcl`` read after the shared settings. The constraints take the period from one
variable, ``CLOCK_PERIOD``, which make exports to the flow and each grade's sign-off configuration gives as
a mode variable. The reset and scan budgets are half of it in ``func``, and the stream budgets stay at
400 ps and 445 ps.

The grade keeps the released floorplan. Its pins are placed from ``flow/pins_gemv.tcl``, which
``make pin-places`` writes from the released floorplan, and the hub's east edge is frozen at the released
106.218 um, since the grade's netlist is 0.5% larger and would move it by one site. Macro places, regions
and channels are those of the released grade, and the two abstracts differ only in their obstructions.

At 833 ps the streams leave 833 - 400 - 27 = 406 ps and 833 - 445 - 27 = 361 ps inside the macro, and
about (833 - 27 - 20 - 30) / 1.05 = 720 ps of nominal logic and wire remain for a register-to-register path.
Timed at the new period, the released layout misses setup by 41.7 ps (TNS -1,540 ps, run 012), and its
``rst_n`` path into the core clock gate by 22.2 ps. That path's launch moves 30 ps earlier with the
budget and its capture 60 ps earlier with the period, so it loses 30 ps net, from +7.8 ps in the same
timing at 893 ps (+14.3 ps at sign-off). The core gate at the clock root sees its clock about 270 ps before the mean arrival
from which the budget counts. So the grade shortens the tree and lets repair use faster cells:

* Every clock tree buffer is SLVT (1,030 buffers). The tree's insertion delay falls, and with it the lead
  of the root gate over the mean arrival, which the ``rst_n`` path and the port budgets pay.
* Timing repair may swap logic and buffers to SLVT where a path needs it, in the lanes' multipliers, the
  dispatcher's epoch counts, the hub's activation select and the result stream's ``r_ready`` logic first.
  Synthesis stays on LVT and RVT at the grade's period, so SLVT comes only from repair.
* Flops and clock gates stay LVT, as in the released grade. Flops are 9,238 of about 49,400 cells, so SLVT
  flops would take most of the 25% cap, and the scan hops between gated branches already set hold.

The SLVT share counted by each stage's report:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Stage
     - SLVT share
     - Where
   * - synthesis
     - 0%
     - LVT and RVT only
   * - placement
     - 4.52% of 42,923 cells
     - repair of setup with ideal clocks
   * - clock tree
     - 6.60% of 48,003 cells
     - the tree's 1,030 buffers added
   * - global route, route
     - 7.57% of 49,411 cells
     - 1,030 tree buffers, 1,141 repair buffers, 1,570 logic cells

SLVT leaks several times more than LVT, and the tree's buffers behind the core gate still leak while it is
closed. Full load rises only with the frequency, so the idle ratio rises, from 1.29% to 1.75% of full load
in run 012, far under the 15% limit. The grade's IR analysis takes the SRAM power scaled with frequency,
1.29 mW a bank and 0.86 mW for the ROB macro (11.2 mW in all), on the same grid, and drops 0.95% (run
012).

The grade's port registers see their clock earlier than the released macro's (260.2 ps insertion delay at
SS against 299.5 ps), so the top level balances its neighbours to the grade's own Liberty views. The
integration notes list the rest of what a swap changes.

ECO 1: parity on the result stream
----------------------------------

ECO 1 makes ``r_data[46]`` the even parity of the other 63 bits of each word (specification, Results and
Builds and bit 46) on the released 1.12 GHz layout. It is a functional change made on the routed database,
so the base's cells, places, pins and clock tree stay as signed off. ``gemv_fast`` keeps the release 1.1
function.

Logic
~~~~~

The ROB forms each result where it arrives from the ROB memory: ``arrive_data = {tag, 0, p, row, sum}``
with ``p = ^{tag, row, sum}`` (bit 47 is 0, so it adds nothing). The skid entry and the output register
take ``arrive_data`` as a whole, so ``p`` travels with its word through both, is held with the last
transferred word, and is 0 in the reset value of ``r_data`` (all zeros). Nothing else in the RTL changes.

* The released netlist already has the flops ``u_rob.r_data[46]`` and ``u_rob.skid_data[46]``: the
  synthesis keeps registers that are constant from reset, so both were built, scanned and clocked with
  their neighbours and have held 0. ECO 1 only gives them new D logic. It adds no flop, so no chain,
  chain order or clock sink changes.
* ``p`` is not stored in the ROB memory's spare bits (18 of its 64 bits are written as 0): forming it
  after the read leaves the memory's pins and their nets as they are, and the read path has room for it.
* The patch is a tree over 62 signals (16 tag bits, 46 read-data pins of the ROB macro) and the mux of
  bit 46 into the output register. In the patched synthesis that is 45 gates: 18 full adders used as
  three-input XOR, 21 two-input XOR and XNOR gates, and six AND-OR gates. The update adds one inverter
  for a polarity, and the three cells that held bit 46 at 0 go.

Timing
~~~~~~

On the released layout (sign-off parasitics, SS, 893 ps) the worst path from the ROB macro's read data
to the output and skid registers has +493.5 ps of slack: 240 ps of read access after a clock arrival of
323 ps, then two AO gates. Six levels of XOR at about 25 to 35 ps each use less than half of it. The
output register's own worst path (from ``r_ready`` through ``load_out`` to its enable mux) has +74 ps
and is not lengthened: ``p`` enters the data side of the mux, as every other read bit does. ``r_data[46]``
leaves the macro from the same flop and output buffer as before, so its port budget (445 ps outside) is
met as for bit 45. Each read-data pin gets one more load, on a macro output with +493 ps to spare.
Hold: the new paths start at the macro's clock-to-output and the tag flops and end at flops whose other
bits already meet hold on the same paths.

Method
~~~~~~

1. The patch (``eco/``) is applied to a copy of the RTL, bench and model under ``build/eco1/src``; the
   copy is synthesized with the released script. That synthesis (``files.synth`` of the ECO) is a new
   netlist, restructured in many places, so it is not copied into the layout.
2. A copy of it gets the released layout's scan structure: each flop the scan master it has on the
   released layout, ``SE`` on ``scan_en``, ``SI`` on its released chain neighbour, the clock gates' test
   enables on ``scan_en`` and ``scan_out`` on the chains' last flops (from the released netlist's chains).
3. The router's netlist update (``tools/``) reads that copy into the released routed database and
   changes only what must change for every register, macro pin and port to get its new signal, keeping
   every cell that still serves. Its count of new gates and changed inputs is the patch's size.
4. The update may take any net that carries a signal, often the source of a buffer tree across the die
   (the tag flops sit in the input stage, 110 um west of the ROB). Each input of a new cell therefore
   moves to the copy in the same buffer tree whose driver lies nearest the two target flops, and each
   new cell starts at the mean place of its pins.
5. The cone starts behind the tag's trunk, so its gates take the LVT twin of the cell that synthesis
   chose. No repair cell is needed.
6. Every base cell is set LOCKED; the new cells are legalized into free sites near their starting places
   (fill cells are taken out first and put back after). Only the nets whose pins changed lose their
   wires. The stage fails if a released cell moves or changes kind, if an input of a released cell other
   than the two target D pins changes driver, or if nothing is added.
7. Detailed routing, fill, extraction and the hand-off views follow, as for the released layout.

Checks of the ECO
~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration holds the released specification's limits and a frozen table whose
start is the released ``final.def``: placement, pins, pin order, outline and clock tree must be as
released, and the figures of the comparison (cells added, removed, resized and moved, nets routed again)
have goals derived from the patch's size. The bench checks bit 46 on every transfer and, in every cycle
from E1+12 of a reset on, in the word that the port holds (the last transferred word, or 0 before the first
transfer), on the patched RTL and on both of the ECO's netlists.

Revision B
----------

Revision B (``gemv_b``) is the 1.12 GHz macro with ECO 1's function in its own build and spare cells for
later metal-only changes. Its RTL, bench and model are the released files with the ECO 1 patch of
``eco/``, copied under ``build/revb/src``, and nothing else changes in the RTL. The patched copy is
synthesized with the released script and laid out afresh by the released stage scripts, with
``flow/settings_b.tcl`` read after the shared settings. Like ``gemv_fast``, the revision takes its pins
from ``flow/pins_gemv.tcl`` and the hub's east edge at the released 106.218 um, so the outline, pins, pin
order, macro places, power grid and clock structure are those of ``gemv`` and ``gemv_eco1``, and it can
take either one's slot.

Two additions to the released flow serve only the revision and are off for the released levels: a stage
between global placement and legalization that adds the spare cells (``flow/spares.tcl``), and a step in
the clock tree stage that moves the core gate's enable gate to the gate (below).

Spare cells
~~~~~~~~~~~

A metal-only fix rewires spare gates that already stand in the base layers, so the spares have to be of
the kinds, in the numbers and at the places that a fix in this design would need.

*What a fix needs.* ECO 1's cone was 18 full adders (as three-input XOR), 21 XOR and XNOR gates, six AND-OR
gates and one inverter. The review table's control findings point to other kinds of fix: a missed term in
the dispatcher's stealing or an arbiter's grant (NAND, NOR, AOI, OAI), a credit or pointer count of the
ROB off by one (a full adder and an XOR a bit), an equality compare (XNOR), a clock gate enable that
opens a cycle late (a flop for the new state bit and a gate), and a fix whose new wire is long or whose
hold fails (a buffer). A module is one of each of those kinds, and two inverters:

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 50

   * - Role
     - Cell
     - Count
     - Serves
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a new state bit (a delayed enable, a sticky flag)
   * - ``inv_a``, ``inv_b``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - polarity, with the NAND and NOR any two-level term
   * - ``buf``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - a long new wire, or a hold fix
   * - ``nand``
     - ``NAND2x1_ASAP7_75t_L``
     - 1
     - gating terms
   * - ``nor``
     - ``NOR2x1_ASAP7_75t_L``
     - 1
     - gating terms
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 2
     - a select or an enable with priority
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - a two-way mux, as in ECO 1
   * - ``xor``, ``xnor``
     - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 2
     - parity, compare, a count's sum bit
   * - ``fa``
     - ``FAx1_ASAP7_75t_L``
     - 1
     - a count or pointer bit, a three-input XOR
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every input of the module low

That is 13 cells. The first plan had two NAND and two NOR gates a module and 64 modules; the cover below
needed 80 modules, so the module lost one of each and the count rose. The gates are LVT because ECO 1's
cone met timing only in LVT, and a metal-only change can't change a cell's Vt. The x1 and x2 drives keep
the modules small; the buffer is there for a load they can't drive. The full adder's outputs are inverted
(``SN``, ``CON``) and slow (about 21 ps/fF on ``SN`` at SS), so a fix takes them through an inverter of
the module before any long wire.

*Amount.* We place 88 modules, 1,144 cells, which is 2.2% of the revision's 50,945 standard cells (run
016). A module covers 1.779 um2 (the cells' Liberty areas), so the spares take 157 um2, 1.9% of the
routed cell area. At TT, the kit's average leakage over input states is 19.5 nW a module, 1.72 uW in all.
The spares carry no present function; they are there only for a later fix.
The gates never switch, since their inputs are tied. The flops sit behind the core gate, which is closed
in idle, so in idle the spares add their leakage only, against a standard-cell idle power of a few hundred
microwatts. At full load the 88 flops' clock pins and the tree buffers that drive them switch every cycle.
The run measures both.

*Reach.* A metal-only fix takes a signal from a logic cell to a spare and the result back, so its new
wire is about twice the distance to the spare. The spare is an x1 drive, and so at worst is the logic
cell (the flow uses no drive below x1). At SS an x1 gate of the kit slows by about 6.5 ps a fF
(``NAND2x1``, ``NOR2x1`` and ``XOR2x1`` at 10 ps input slew), and the flow's signal wire has 0.173 fF/um,
which gives 1.13 ps a um of wire. The reach was first set from the wire alone: 5% of the period, 44.65
ps, gives 44.65 / (2 x 1.13) = 19.7 um a leg. The review added the spare's input pin (about 1 fF) and
the slower edge that the load passes on (about 11 ps of slew a fF, of which the next gate pays about a
quarter). With them a leg of 19.7 um costs 9.25 ps/fF x (3.41 + 1.0) fF = 40.8 ps, and the detour 81.6 ps,
9.1% of the period. We kept the reach at 19.7 um and measured what that costs: in the routed layout of
run 016b, 91.4% of the logic cells (97.8% of the control units' cells) have 81.6 ps of setup slack at
SS, and 99.0% have 44.65 ps. Every logic cell must have a whole module, every cell of it, within 19.7 um
(Manhattan, cell centre to cell centre), measured on the routed layout.

*Distribution.* The stage weighs the globally placed logic in bins of 1.35 um (cell area, with the
control units counted three times: the dispatcher, the ROB, the input stage, reset, power, the banks'
arbiters and every clock gate). A module's centre stands on a 2.7 um grid, not within 5 um of the core's
edges, where the pins and port buffers are, or within 2 um of a macro. A bin counts as reached when its
far corner lies within 17.2 um of a module's centre: the reach less 2.5 um for the module's own half
width (the farthest cell centre lies about 1.9 um from the module's centre) and for cells that repair
and the tree add later. A greedy cover places a module where it reaches the most unreached weight until
every bin with logic is reached (80 modules), and drops any module whose bins others all reach. Each
module then serves an equal share of the weight from its nearest bins, and the 8 modules left over go
where the most weight is still unserved, which put them beside the input stage. The stage fails if the
cover needs more than 88. Each module's cells are packed into two abutting rows at its centre, past any
tap cell in the way, and are fixed there, so legalization moves the logic around them and no module
spreads. The first layouts left the modules to legalization and measured the reach from bin centres: the
routed reach was 20.6 um, with 91 cells beyond it (run 016b).

*Electrical.*

* Each module has its own tie cell, and every input of its gates and its flop's ``D`` is on the tie's net.
  Outputs are left open. The gates and the tie cell and its net are ``dont_touch``, so repair neither
  sizes, buffers nor removes them.
* The spare flops are scan flops on the core gate's output, so they are leaves under a gate that is closed
  in idle. They have no reset: a fix that needs one builds it from the unit's reset register and a spare
  gate. They are left free of ``dont_touch``, since the tree builder refuses such a sink. Their ``SE`` is
  ``scan_en``, and the stage stitches the chains again by location with them, so every flop of the
  netlist stays in a chain and no chain ends on a spare. The eight chains grow from 1,154 or 1,155 flops
  to 1,164 to 1,167 (run 016).
* The spares are in place before the clock tree, so the tree is built and balanced with the spare flops.
  Their clock arrives within -13.9 to +10.4 ps of the median arrival at the flops within reach of each
  (run 016b, SS), so a spare flop joins its neighbours' timing. A flop that must hold while its unit's gate
  is closed takes the module's ``ao22`` as its load mux.
* A fix on the core's ungated part (reset, power, the input stage's skid buffer, and the core gate's own
  enable) would need a flop on the free clock. None is provided; such a fix is a base-layer change.

*The list.* ``make handoff GRADE=gemv_b`` writes the spare list (each module's place, cells and free
pins) from the routed DEF, and the committed copy (``doc/gemv_b_spares.txt``) is generated by the same
script. The next ECO reads it. The database refuses to reconnect a pin of a ``dont_touch`` cell or of a
``dont_touch`` net (ODB-0369, ODB-0370, ODB-0372, tried on revision B's routed database), so the ECO
clears ``dont_touch`` on the spares it uses and on their tie nets first, keeps the base layers by a frozen
table with ``base_layers`` whose start is revision B's ``final.def``, and repairs antennas by layer
changes only, since a diode would be a new cell. A metal-only rehearsal (run 018) took these steps with two function-keeping changes, and ECO 2
(below) takes them for a functional fix. ``scripts/spares.py`` tells used spares from free ones: a spare
is used once a tied input has left its module's tie net or an output drives a load. The level names the
spares its fix uses (``eco/eco2_spares.txt``), the check fails where the layout uses others, checks the
free ones as before, and reports the reach of the modules that are still whole.

*What it serves.* A fix of a few gates at one place draws on the modules within reach, about three for
most cells (2.9 on average in run 016). A fix that re-forms a 6- or 7-bit count needs as many full adders at one place, and a fix in
a replicated unit (a lane, a bank's arbiter) is made once for each copy. A fix of ECO 1's size is beyond
the spares: it would need 18 full adders near the ROB's output register. Such changes stay base-layer
ECOs.

Reset into the core gate
~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path of every level so far has been ``rst_n`` into the core gate's enable (+14.3 ps in run
011, +12.8 ps after ECO 1), through the gate ``core_enable | ~rst_n`` of the gate wrapper. The port budget
launches ``rst_n`` 446.5 ps after the registers' mean clock arrival (about 330 ps at SS), and the core
gate at the root sees its clock 48 ps after the clock pin. So the path has 893 - 27 - 278 - 446.5 = 141
ps less the gate's enable setup, 49 to 56 ps, for the pin, a port buffer, one gate and about 80 um of wire
from the south edge to the root. The first two terms are the plan's (the budget is the specification's,
and the gate stands at the root so that it stops the whole tree).

The wire is where the room went. Global placement puts the core gate and its enable gate beside the
``rst_n`` pin, next to their only non-clock input. The tree builder then moves the clock gate to the root
at the centre of the die and leaves the enable gate behind, and repair sizes it up to drive the long wire
(a ``NAND2x2`` halfway along in the first layouts of revision B, with a 58 ps slew at the enable, which
also raises the setup time). The fix stands at that cause: in the clock tree stage, after the tree is built
and before repair, the enable's driver moves beside the clock gate, so the port's buffer drives the long
wire and the small gate drives a few um. In the flow's routed timing the path went from +15.1 ps to
+33.5 ps (run 016b). In the final layout (run 016), whose spares moved the placement, repair routed
``rst_n`` through an inverter that the ROB's reset shares before the enable gate, and the path has +15.8
ps in the flow's timing, with the enable gate beside the clock gate as planned. The step removes the
wire cost that it aims at, but not the buffering that repair chooses on the rest of the net. The released
levels keep their layouts, so the step is off for them.

Checks of revision B
~~~~~~~~~~~~~~~~~~~~

Every target of the requirements is measured on the revision's routed layout as for the release, with
sign-off's ``equiv`` against the patched RTL's synthesis and ``rtl`` against the patched RTL. The frozen
table of ``signoff/gemv_b.toml`` starts from the released ``final.def`` and keeps pins, pin order, outline
and ports, so the abstract stays the released one. ``scripts/spares.py`` checks on the routed layout that
every module is whole and tied, that the spare flops hang on the core gate and on the chains, and that
every logic cell has a whole module within 19.7 um. Its self-test removes the module nearest the
worst-served cell and unties one input, and counts each as caught only where it adds a fault that the
checked layout does not have.

ECO 2: sequence bit on revision B
---------------------------------

ECO 2 (``gemv_b_eco2``) makes ``r_data[47]`` the sequence bit of the specification (Results, Builds and
bit 47), in metal alone on revision B's routed database. Its RTL is revision B's with the ECO 2 patch of
``eco/`` applied after ECO 1's. A result that arrives takes the sequence bit
``arrive_sequence = ~(r_data[47] ^ skid_valid)`` as bit 47, which is the bit of the word after the output
register's when the skid entry is empty, and of the word after the skid entry's when the skid entry is full
(it then moves up in the same cycle). From there bit 47 travels with its word through the skid entry and
the output register like every other bit, and the parity takes it as it arrives.

The logic
~~~~~~~~~

Revision B keeps every register by name, so both flops of bit 47 are already placed, clocked and in the
scan chains: ``u_rob.skid_data[47]``, whose ``D`` is on a tie cell, and ``u_rob.r_data[47]``, which drives
the pin through an inverter and the output buffer. The output register's next state is one ``AO32``
(``u_rob._1376_``), ``(A1 & A2 & A3) | (B1 & B2)`` with ``A1`` the register's load-or-reset term,
``A2 = ~rob_rst & skid_valid``, ``A3 = skid_data[47]``, ``B1 = r_data[47]`` and ``B2`` its hold term, so
the arriving word's bit 47, a constant 0, had no term. The synthesis of the patched RTL keeps both flops,
gives ``skid_data[47]`` the XOR of ``r_data[47]`` and ``skid_valid``, and gives the output register the
same ``AO32`` with a mux of ``skid_data[47]`` and ``~r_data[47]`` on one input (when the skid entry is empty
the arriving bit is ``~r_data[47]``). We build the same function from revision B's cells:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Cell
     - Inputs after the change
     - Output
   * - ``spare_12_xnor``
     - ``net5054`` (``r_data[47]``), ``u_rob._0302_`` (``skid_valid``)
     - ``eco2_sequence``, the arriving word's bit 47
   * - ``u_rob.skid_data[47]``
     - ``D`` from ``eco2_sequence`` (was the tie cell)
     - unchanged
   * - ``spare_12_xor``
     - ``u_rob._0525_`` (parity of ``tag[7:0]``), ``eco2_sequence``
     - ``eco2_tag_parity``, to ``u_rob._1368_`` pin ``B`` (was ``_0525_``)
   * - ``spare_12_ao22``
     - ``u_rob._0303_`` (``~rob_rst & skid_valid``) with ``u_rob._0533_`` (``skid_data[47]``),
       ``u_rob._0305_`` (``~rob_rst & ~skid_valid``) with ``_0048_`` (``~r_data[47]``)
     - ``eco2_data47``, the word that the output register loads, to the ``AO32``'s ``A3``
   * - ``u_rob._1376_`` (``AO32``)
     - ``A2`` from ``net5809`` (``~rob_rst``), ``A3`` from ``eco2_data47``
     - unchanged

Both flops are reset as before: ``r_data[47]`` synchronously by the ROB's reset register through the
``AO32``, and the skid entry needs no reset since ``skid_valid`` is cleared. No spare flop is used, and the
chains do not change. The tie cell that fed ``skid_data[47]`` keeps its place with its output open.

The first version of the change kept bit 47 out of the skid entry: the output register's bit toggled with
every load, two ``AO32`` inputs moved and two spare gates formed the parity term. It routed clean, but
synthesis then removes the unread ``skid_data[47]``, and sign-off's ``equiv`` left that register of the
routed netlist undecided (run 019). The RTL now carries the bit with its word, which is also how the
specification states it, and the flop stays in both netlists.

The parity tree of revision B ends in three XNOR levels before the output register's mux. One half of the
first level, the net ``u_rob._0525_`` from ``u_rob._1367_``, is the parity of ``tag[7:0]`` alone,
launched by the configuration flops of the input stage, and it feeds only ``u_rob._1368_``, whose other
input carries ROB read data. The patched synthesis puts the new term into a full adder with a read-data
bit, on the SRAM read path. We put it on the tag half instead, so the path from the ROB's read port keeps
its gates. The module's XNOR and XOR give the right polarity with true inputs.

Module 12 is the nearest to the ROB's output register (centre 159.3, 51.6 um, ``doc/gemv_b_spares.txt``).
From the spares, the cells they join lie 2.5 to 14.6 um away (``_1162_``, the ``skid_valid`` inverter,
8.2 um; ``_4846_``, the bit's output inverter, 14.6 um; ``_1367_`` 10.2 um; ``_1368_`` 8.8 um;
``skid_data[47]`` 12.9 um), inside the 19.7 um reach; two nets it joins (``_0302_``, ``_0305_``) already
run to loads 24 to 25 um away. The module's full adder could form the parity term alone as a three-input
XNOR, but its ``SN`` output takes about 100 ps at SS (106 ps on the tag path of run 016), against about
40 ps for an x1 XOR. The flops' ``QN`` nets would need inverted inputs that the module's XOR and XNOR
cannot give at once.

Expected timing
~~~~~~~~~~~~~~~

``make eco2-plan GRADE=gemv_b_eco2`` makes the edit on revision B's database and times it with placement
estimates for every net, before and after, beside revision B's extracted figures. The expected figure is
the extracted one plus the difference of the two estimates (ps, setup at SS in the functional mode, hold at
FF; hold at SS and in the shift mode is larger on each pin in the same report):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Through
     - setup, rev. B
     - setup, ECO 2
     - hold FF, rev. B
     - hold FF, ECO 2
   * - ``r_data[47]`` flop ``D``
     - 33.4
     - 33.1
     - 32.7
     - 59.0
   * - ``r_data[46]`` flop ``D``
     - 33.2
     - 33.1
     - 37.4
     - 37.4
   * - ``skid_data[46]`` flop ``D``
     - 162.2
     - 162.2
     - 134.8
     - 125.6
   * - ``skid_data[47]`` flop ``D`` (was tied)
     - none
     - 560.8 (estimate)
     - none
     - 61.3 (estimate)
   * - ``u_rob._1368_`` (new term's entry)
     - 163.2
     - 110.4
     - 148.3
     - 123.1
   * - port ``r_data[47]``
     - 221.4
     - 162.7
     - 47.0
     - 69.6

Setup at the two output register bits stays with the enable path from ``r_ready`` (33 ps), which the
change does not touch. The new paths into bit 46 of the output register and of the skid entry pass at
least five gates, so their hold at FF stays above 100 ps. The output register's own loop gains the AO22,
so its hold rises from 32.7 to about 59 ps. The output port loses about 59 ps of its 221 ps to the XNOR's
input and wire on ``net5054``. The worst hold of the layout, +10.0 ps at FF through a spare flop's scan
hop, is elsewhere. Thirteen nets change their pins (ten existing ones and three new), and the router runs
on those alone.

What it leaves
~~~~~~~~~~~~~~

Module 12 is no longer whole, so the cells for which it was the only whole module within reach lose their
spare module. ``scripts/spares.py`` reports those and the reach of the whole modules after the change,
and the spare list marks the three used cells. The stage sets ``dont_touch`` again on module 12's gates
and tie net after the edit. No cell is added, removed, moved or resized, so the base layers, the clock tree
and the scan chains are revision B's. The frozen table of ``signoff/gemv_b_eco2.toml`` holds them to
revision B's ``final.def``, and the hand-off names the mask layers whose shapes differ from revision B's
GDS.

Compact derivative
------------------

``gemv_compact`` is the product's function in a smaller die for a new top level. It builds the RTL with
ECO 1's and ECO 2's patches (not made in metal) and revision B's spare modules, laid out afresh in a 1.3:1
outline whose die is at most 18,440 um2, 80% of the released 23,051 um2. The rest of the specification is
the released grade's: 893 ps at SS with 5% OCV, hold at SS and FF in both modes, the port budgets and pin
sides, signals on M1 to M7, SLVT at most 25%, static IR drop at most 3% per rail, idle power, 12 cycles a
row, full scan and the reset rules. ``make layout GRADE=gemv_compact`` builds it under ``build/compact``
with the same stage scripts and reads ``flow/settings_compact.tcl`` after the shared settings.

The figures below come from trial layouts of the derivative taken to global route (runs 022a and 022b), from
its first full layout (run 023), and from revision B (run 016) for comparison.

Outline
~~~~~~~

The patched synthesis gives 6,965.6 um2 of cells with the scan flops counted (9,238 flops), and the macros
take 3,043.0 um2. The spare modules add 74 x 1.78 = 132 um2 after global placement.

We keep the released core's 1.3:1 aspect and its 2.16 um margin, so the die is (1.3h + 4.32)(h + 4.32) for a
core height h, and the bound gives h at most 115.28 um. On the grid of 0.270 um rows and 0.054 um sites:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Compact
     - Released
   * - Core (um)
     - 149.526 x 115.020 (426 rows, 2,769 sites)
     - 168.156 x 129.330
   * - Core area
     - 17,198.5 um2
     - 21,747.6 um2
   * - Die (um)
     - 153.846 x 119.340
     - 172.476 x 133.650
   * - Die area
     - 18,360.0 um2 (79.65%)
     - 23,051.1 um2
   * - Starting utilization
     - 58.2% ((6,965.6 + 3,043.0) / 17,198.5)
     - 46.0%
   * - Routed utilization expected
     - about 66%
     - 52.0% (revision B)

One more row (and six sites) gives a die of 18,440.3 um2, over the bound. The starting utilization is the
floorplan record's (``1_floorplan.json``), as for the released 46.0%. The requirements' 46% start belongs to
the released outline: at 46% the same cells and macros need a core of 21,758 um2 and a die of about 23,062
um2, so within the derivative's bound the start can be no lower than 58.2%. The derivative's specification
fixes the die, and the layout check holds the start to the 58.2% planned here. Revision B's routed standard cells take 8,264
um2 with the spares, so the routed core should hold about (8,260 + 3,043) / 17,198 = 66%. The trial at
global route measured 65.4% (8,199.5 um2 of cells). The outline is fixed here and kept from the first full
layout on.

Macro placement
~~~~~~~~~~~~~~~

The die loses 19 um of width and 14 um of height, and we take both from places that the released layout
left thin:

* The banks keep their released arrangement, flush with the north and south edges in mirrored pairs
  facing channels of 14.04 um. The channels hold about 300 um2 of bank registers, among them the read
  registers, and the SRAM hold buffers in 4 x 10.04 x 42 = 1,687 um2, so they are not dense, but the
  architecture's 14 um stands. The read registers stay in the bank units' channel regions, as in the released
  floorplan, so the crossbar cycle carries the longest wire of the read pipeline. The bank
  column stays 61.52 um wide and the hub starts at 63.68 um, as released.
* The band between the bank rows is 115.02 - 2 x 42 - 2 x 2 = 27.02 um high (released 41.33 um), so the
  ingress and the dispatcher (1,118 um2) fill 1,662 um2 at 67%, against 44% released.
* The hub takes its width from its cells (the three slice registers, the activation select and the
  arbiters, 3,028 um2) at 0.64 of the core height, 41.13 um (63.68 to 104.81 um). Released it was 42.54 um
  at 0.55.
* The ROB macro stays at mid-height on the east edge with its pins facing west. Its region held 1,434 um2
  for 202 um2 of reorder logic released (16.2 um east gap and 8 um margin). In trial 022a that region
  pushed the lanes into the north-east and south-east corners. The loop's wire at placement grew from 86.8
  to 107.2 um, and the loop missed by 25.3 ps at global route. The derivative gives the output skid
  buffer 9.72 um east of the macro and the region a 3 um margin (717 um2, of which 321 um2 lie outside
  the macro and its halo).
* The lanes take the rest east of the hub, about 45 um by 115 um around the reorder region.

The crossbar (32 bits from each bank's read register in the channels to every lane) and the slice
registers' word select (32 bits a lane from 3,072 flops) cross the hub on M4 to M7. The worst setup path of
each (SS, ``scripts/loop_paths.tcl``, with placement estimates and ideal clocks, or the extracted SPEF and
the built tree) and its wire, the Manhattan length from pin to pin along the path:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Path
     - Revision B, placed
     - Revision B, routed
     - Compact, placed
     - Compact, routed
   * - Arbitration loop (request, arbiter, grant, next request)
     - +113.6 ps, 86.8 um
     - +71.2 ps, 120.9 um
     - +135.3 ps, 115.6 um
     - +48.2 ps, 117.0 um
   * - Grant to bank address register
     - +120.9 ps, 113.6 um
     - +105.4 ps, 110.7 um
     - +131.8 ps, 130.2 um
     - +92.5 ps, 120.8 um
   * - Address register to SRAM
     - +668.2 ps, 11.4 um
     - +563.5 ps, 6.3 um
     - +686.0 ps, 8.8 um
     - +574.9 ps, 13.8 um
   * - SRAM to read register
     - +593.3 ps, 30.2 um
     - +583.0 ps, 11.5 um
     - +594.4 ps, 31.7 um
     - +584.8 ps, 9.5 um
   * - Crossbar to operand register
     - +270.2 ps, 256.6 um
     - +256.2 ps, 233.4 um
     - +321.1 ps, 223.6 um
     - +250.5 ps, 202.5 um
   * - Word index to activation select
     - +59.2 ps, 179.1 um
     - +50.8 ps, 125.1 um
     - +53.5 ps, 273.9 um
     - +21.1 ps, 133.2 um

The compact columns are run 023, the first full layout. The loop's wire after routing is about revision B's
(117.0 against 120.9 um), and its slack is 23 ps less, since the denser hub leaves less room to size and
buffer its gates. The word select loses 30 ps for the same reason and is the tighter of the two. The crossbar
is 31 um shorter. Trial 022b, with 80 spare modules in place of 74, placed the loop at 87.3 um, so the
placement figures vary by some 30 um between runs of the same floorplan, and the routed figures are the
ones to compare.

Pins
~~~~

Every pin keeps its released layer and its place in the released order along its edge, which sign-off's
``frozen`` table (``pin_order`` and ``ports`` against the released ``final.def``) holds.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Edge
     - Pins
     - Places
   * - West
     - 132 (84 M4, 48 M6)
     - Between the bank rows, 47.17 to 72.17 um (released 48.59 to 85.60 um). Each pin goes to the first
       track of its layer at or above its released place scaled into the band, at least two tracks from
       the last pin of its layer (0.096 um on M4, 0.128 um on M6). The largest scale that fits is 0.673.
   * - East
     - 66 (41 M4, 25 M6)
     - Released pitch and order, moved down 7.104 um with mid-height (37 x 0.192 um, a multiple of both
       layers' track pitches), 44.4 to 54.2 um.
   * - South
     - 19 (14 M5, 5 M7)
     - Released x, 54.97 to 114.90 um. ``clk`` stays at 84.96 um, inside the hub column.

Power grid
~~~~~~~~~~

The grid keeps its layers and pitches: M1 and M2 rails, M5 straps over the macros' pins, M6 and M7 pairs at
8.1 um, M8 and M9 pairs at 16.2 um, and the power pins on M9. The derivative draws about the same power
(56.9 mW in revision B, 10.4 mW of it allowed for the SRAMs in the IR analysis) from 80% of the area, so
the current density rises by 23,051 / 18,360 = 1.26 times. At the same pitch each strap carries the current
of the same area, and the drop scales with the density. Revision B dropped 0.89% (VDD) and 0.87% (VSS),
so we expect about 1.1% for each rail, against 3%. The sign-off run measures it.

Clock tree and reset
~~~~~~~~~~~~~~~~~~~~

The clock plan is the released one. The core gate stands right after the root buffer at the centre of the
sinks, the unit gates hang below it, and the tree builder balances the lanes' branches against the banks'.
In run 023 after routing, the registers' mean arrival at SS is 302.5 ps (revision B 295.6 ps). The lanes'
means lie 292.6 to 300.3 ps and the banks' 293.1 to 302.0 ps, and the port registers lie within 7.6 ps of
the mean (revision B 9.2 ps), against 44.65 ps allowed.

Two weak points of revision B are fixed at their cause:

* ``rst_n`` into the core gate. In trial 022a this path missed by 13.7 ps at global route. Hold repair had
  put a 22 ps buffer between the ``rst_n`` port and its port buffer, in front of every load, because the
  port buffer drove the core gate's enable gate and the reset tree together and the reset tree's
  registers needed hold. In revision B repair also shared an inverter of the reset tree with the enable.
  The clock tree stage now cuts the enable off from the rest before any repair: the port buffer drives
  the enable gate and one buffer for all other loads, and the port's net and the port buffer's net are
  ``dont_touch``. Repair can only add delay behind that branch buffer. The path itself is the released
  RTL's (``core_enable | ~rst_n`` in the gate wrapper, one gate from the port), which the derivative
  carries unchanged, so its slack is given by the sign-off run of each layout.
* The worst hold path, a direct scan hop out of a spare flop (+10.0 ps at FF in sign-off). Hold is
  repaired to a 15 ps margin before routing, and routing took about 5 ps back on such hops, while the
  routed round repaired only failing paths. The derivative's routed round repairs every path under 15 ps
  again.

Spare modules
~~~~~~~~~~~~~

Each module is revision B's (a tie cell, a scan flop and 11 gates, 13 cells), placed after global placement
by the same cover: every bin with logic lies within 17.2 um of a module's centre, which keeps each logic
cell within 19.7 um of every cell of a module once legalized. The smaller area takes 66 modules for the
cover in run 023 (revision B 80), and 8 more go where the logic is densest, as in revision B. The 74
modules are 962 cells, about 1.9% of the standard cells (revision B 2.2%).

Congestion
~~~~~~~~~~

Global route in run 023 found 9 gcell edges over their adjusted capacity, all in the hub (x 78 to 95 um,
y 23 to 91 um), and no overflow. The router's own estimate puts its tightest area at (77.5, 59.3) um, at
118% of what detailed routing can fill, with 17.9% of the die above 100% (revision B 119% and 6.9%). The hub
is where the slice registers' select, the crossbar and the arbiters' wires meet, at the highest cell
density of the die: at global placement it holds 0.705 of its placeable area and the band 0.692. The
placement holds the hub at 0.64 of its region, the placement density is 0.70 (released 0.62), and the
global router keeps the released share of tracks back on each layer (M2 0.30, M3 0.20, M4 to M7 0.10).
Detailed routing of run 023 went from 29,728 violations after its first pass to 144 after the ninth and
0 at the end (revision B 14,090, then 0).

Low-power revision
------------------

``gemv_compact_lp`` does the compact derivative's work at the same rate for at least 10% less power, and
drops into its place: the same die, pins, power pins and ports, so a top that took the compact derivative
takes the revision's views alone. Its specification adds two figures to the compact derivative's: the
sustained workload's power (sign-off's ``power_mw`` at TT) at most 51.0 mW, 90% of run 023's 56.65 mW, and the
workload's rate kept at 9.94 cycles a row. The standard cells' own share at full load must fall by 10% too,
from 18.11 to at most 16.3 mW, and their idle power may not rise above run 023's 0.194 mW, since that part
rests on the cell library and not on the SRAM model. Both standard-cell figures are the project's own
measure (``scripts/idle_power.py`` on the final netlist with its extracted parasitics and the bench's
workload and idle windows), which ``make checks`` holds to these bounds for this level. Sign-off's
per-instance power of the same layout sums the standard cells to 18.01 mW, over a slightly different
window, so the two figures are never mixed. ``make layout GRADE=gemv_compact_lp`` builds it under
``build/compact_lp`` from the compact derivative's patched RTL with one more patch (``eco/lp_rtl.patch``),
and reads ``flow/settings_compact_lp.tcl``, which repeats the compact derivative's outline, macro, pin, grid
and spare settings and adds its own clock tree settings.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's per-instance power of run 023's workload (``power/instances.tsv``, TT, extracted), summed by
``scripts/power_by_unit.py`` with the workload's pin activity and the routed DEF. Clock buffers count to the
unit of the gate that drives them, repair buffers to the unit whose cell starts their chain. Figures in mW.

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
     - 0.875
     - 0.228
     - 0.389
     - 0.254
     - 0.875
     - 25.072
     - 27.693
   * - Lanes (8)
     - 2.245
     - 0.574
     - 1.106
     - 1.771
     - 0.310
     -
     - 6.007
   * - Reorder buffer
     - 0.183
     - 0.015
     - 0.104
     - 0.035
     - 0.019
     - 3.165
     - 3.521
   * - Activation slice and word select
     - 1.342
     - 0.080
     - 0.226
     - 0.594
     - 0.333
     -
     - 2.575
   * - Ingress
     - 1.010
     - 0.075
     - 0.031
     - 0.236
     - 0.459
     -
     - 1.812
   * - Crossbar and top level
     -
     -
     -
     - 0.614
     - 1.120
     -
     - 1.734
   * - Power and reset (core tree)
     - 0.037
     - 0.009
     - 1.262
     - 0.001
     -
     -
     - 1.308
   * - Dispatcher
     - 0.565
     - 0.056
     - 0.287
     - 0.067
     - 0.033
     -
     - 1.007
   * - Ports and other
     -
     -
     - 0.099
     -
     - 0.389
     -
     - 0.488
   * - Spare modules
     - 0.104
     -
     -
     - 0.001
     -
     -
     - 0.105
   * - All
     - 6.361
     - 1.037
     - 3.505
     - 3.572
     - 3.538
     - 28.238
     - 46.250

Sign-off adds the 10.40 mW that the specification gives the nine SRAMs for the IR analysis (1.2 mW a bank
and 0.8 mW for the reorder macro) to the macro group, which gives run 023's 56.65 mW: 18.01 mW of standard
cells, 28.24 mW of the SRAM models and 10.40 mW fixed. No change of the design moves the fixed part, so the
5.65 mW to save must come from the other 46.25 mW (12.2% of it).

Three findings lead the plan:

* The SRAM models charge 1.345 pJ at each clock edge, rising and falling, whatever the enable, so each
  macro draws 2.98 mW while its clock runs (2.69 pJ a cycle), and 0.15 mW more of leakage and data pins. The banks' clocks pass 1,109 edges a microsecond, of which 901
  carry an access (81%): each bank's gate opens whenever a lane asks for it, not only when it reads or
  writes. The reorder macro's two clock pins share the reorder unit's gate and pass 563 edges a
  microsecond each, for 113 reads and 113 writes.
* The 3,072 slice flops draw 1.04 mW with their clocks stopped 99.6% of the time. Their data inputs follow
  ``beat_data``, which changes with every weight beat, and synthesis puts an inverter in front of each flop
  (3,072 inverters, counted under the top level). The slice loads only on ACT beats, so all of that
  toggling is wasted.
* The clock tree (3.51 mW in 1,165 buffers and 1.04 mW in 727 gates) is a quarter of the standard cells.
  The core gate's own tree reaches every unit gate and 353 flops across the die (1.26 mW), and the leaf
  level holds 873 buffers of about 12 sinks each.

Clock tree by gate, from the same data: buffers and sinks behind each gate, their power and the share of
clock edges that the gate passes in the workload.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 8 8 8 10 10

   * - Gate
     - Gates
     - Buffers
     - Flops
     - Gates behind
     - Macros
     - Power (mW)
     - Passes
   * - Core gate
     - 1
     - 171
     - 353
     - 78
     - 0
     - 1.115
     - 100%
   * - Lane gates
     - 8
     - 188
     - 64
     - 240
     - 0
     - 1.023
     - 74.6%
   * - Lanes, inferred gates
     - 240
     - 39
     - 2,856
     - 0
     - 0
     - 0.657
     - 38.5%
   * - Bank gates
     - 8
     - 41
     - 24
     - 56
     - 8
     - 0.425
     - 99.0%
   * - Dispatcher gate
     - 1
     - 44
     - 256
     - 128
     - 0
     - 0.290
     - 55.5%
   * - Slice, inferred gates
     - 240
     - 508
     - 3,328
     - 0
     - 0
     - 0.215
     - 23.6%
   * - Banks, inferred gates
     - 56
     - 0
     - 576
     - 0
     - 0
     - 0.173
     - 46.4%
   * - Input gate
     - 1
     - 7
     - 267
     - 0
     - 0
     - 0.156
     - 100%
   * - Reorder gate
     - 1
     - 32
     - 73
     - 6
     - 2
     - 0.107
     - 50.3%
   * - Slice gate
     - 1
     - 120
     - 0
     - 216
     - 0
     - 0.091
     - 9.5%
   * - Other inferred gates
     - 170
     - 2
     - 1,485
     - 0
     - 0
     - 0.191
     - 3 to 75%

The macros' clock edges against their accesses (edges and accesses a microsecond, from the workload's
activity at the macro pins):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Macro
     - Clock pin
     - Edges
     - Accesses
     - Power (mW)
   * - Each bank (8)
     - ``clk``
     - 1,107 to 1,110
     - 901
     - 3.13 to 3.14
   * - Reorder macro
     - ``rclk``
     - 563
     - 113 reads
     - 3.17 (both pins)
   * - Reorder macro
     - ``wclk``
     - 563
     - 113 writes
     -

A real SRAM would not spend an access's energy on a cycle with its chip enable low: it latches the enable
and holds its word lines and sense amplifiers off, so a disabled edge costs its clock input and latches,
a few percent of an access. On silicon the macro gates below would save the clock pin's load and that
small part, well under a tenth of the model's figure. The model's saving counts in sign-off's
``power_mw``, and we mark it as an estimate wherever we quote it. The standard-cell target stands apart
from it for that reason.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 27 27

   * - Measure
     - Kind
     - Estimated saving
     - Timing
     - Area and congestion
   * - 1. Each bank macro's clock through its own gate, from the core clock, enabled by the macro's
       access (``access_valid``)
     - RTL
     - 4.5 mW on the models (8 x 208 idle edges a microsecond x 2.69 pJ), an estimate
     - The enable is a register of the bank, one cycle ahead. The tree builder balances the gated macro
       pin with the bank's registers, as it balanced the pin before, so the read pipeline (575 and 585 ps
       of slack in run 023) keeps its timing.
     - 8 gates beside the macros, outside the hub
   * - 2. The reorder macro's read and write clocks through a gate each, enabled by ``read_valid`` and
       ``write_valid``
     - RTL
     - 2.4 mW on the model (2 x 450 idle edges a microsecond x 2.69 pJ), an estimate
     - Both enables are registers of the reorder unit, a cycle ahead. The read data launched by the gated
       read clock reaches the result port's register (``r_data``) and the skid entry, as before through the
       unit gate, so the port report covers it.
     - 2 gates beside the reorder macro
   * - 3. Slice data held at zero outside ACT beats: 128 AND cells in the ingress unit behind
       ``beat_data``, enabled by ``act_valid``, drive the slice's copy (``act_data``)
     - RTL
     - 1.0 mW of slice flops and their inverters, 0.2 mW of wire from the band into the hub
     - ``act_valid`` gains 128 loads and a buffer tree in the band; the path to the slice flops gains one
       gate, in a cycle with over 100 ps of slack at placement
     - 128 cells (11 um2) in the band beside the ``beat_data`` registers, outside the hub; the slice's data
       wires stop toggling across the hub
   * - 4. Larger sink clusters at the leaf level of the clock tree (a looser slew target at the leaves)
     - Layout
     - 0.3 to 0.6 mW of leaf buffers, to be measured at the tree stage
     - Skew is held by the same 30 ps bound; the port registers' window stays within the port budgets
     - Fewer, larger leaf buffers
   * - 5. Vt recovery: LVT flops and logic with 60 ps of setup slack after the tree's repair take their RVT
       twins (added after the review, from trial 025j)
     - Layout
     - Leakage of the flops (0.027 mW in idle) and a few percent of their internal power
     - Setup repair runs again after the swap; the slower flops need fewer hold buffers
     - None; the twins have the same footprint

Measures 1 and 2 are RTL changes because the clock pins are the macros' and only the RTL chooses what
gates them. Measure 3 is an RTL change because synthesis removes a plain ``act_valid ? beat_data : 0`` as
redundant (the flops load only while ``act_valid`` is high): the first trial's netlist had no isolation at
all. The patch therefore instantiates the kit's AND cells in a wrapper (``gemv_isolate``), as it does the
clock gates, and synthesis keeps instantiated cells unless nothing reads them. The cells stand in the
ingress unit, so the placer keeps them in the band beside ``beat_data``; in the slice unit they fell in
the hub, where the band-to-hub wires kept toggling and the hub gained 16 gcell edges over capacity.

New costs come with the measures: ten clock gates whose clock pins toggle every cycle (about 0.01 mW),
the AND cells' inputs on the toggling ``beat_data`` nets, and the ``act_valid`` buffer tree. Taken
together, the estimates give 6.9 mW on the models and 1.5 to 1.8 mW of standard cells, so ``power_mw``
should land near 48 mW and the standard cells near 16.4 mW, at the target. The standard-cell target is
the tight one, and measure 4 is judged at the clock tree stage with the placed netlist's own power on
the workload.

Ruled out: swapping flops or clock buffers to RVT (their clock-pin energy is only 3 to 5% lower, and
leakage is 0.05 mW of standard cells at TT); gating ``u_ingress.held_data`` (the skid buffer behind the
``w_data`` port, left ungated on purpose so that the port registers hang on the input gate alone); and
gating the crossbar's broadcast per lane (eight copies of each bank's 32 wires across the hub).

Function and proof
~~~~~~~~~~~~~~~~~~

The patch changes no register and no port. The SRAM models do nothing at an edge with their enable low,
and the new gates pass exactly the edges with the enable high, so the macros see the same accesses.
Every new gate's enable is, by the RTL's text, the macro's own enable before the ``~scan_en`` term, and a
term of the unit gate's enable that clocked the macro before (``access_valid`` is a term of ``bank_active``,
``read_valid`` and ``write_valid`` of ``rob_active``), so no edge with an access is lost. The AND cells
change the slice's data only in cycles when it does not load.

The project's own proof (``make equivalence-revision GRADE=gemv_compact_lp``) compares the revision's
synthesized netlist with the compact derivative's patched RTL, clock gates read as enables. The macros'
clock pins are the one place that differs on purpose, so the proof ties them to the clock port on both
sides and compares every register, port and other macro pin. The level's own proof then compares its
final netlist with its RTL, as for every level.

Timing, hold, scan and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Enables at SS. Each macro gate's enable is a register clocked by the same core clock and sits within
  about 20 um of the macro, so the enable path is one wire against a cycle less the gate's early clock.
  The AND cells' ``act_valid`` is an ingress register.
* Hold on the new gated branches. The tree builder balances each macro pin behind its gate with the
  unit's registers, so hold into the macro is as before (about five buffers an input at FF), and data out
  of the macro to the read registers keeps the macro's 0.22 ns clock-to-output.
* Scan. The new gates have ``scan_en`` as their test enable, as every other gate does, so in shift mode
  the macros' clocks run and their enables are held low by the wrappers. No flop moves from one gate to
  another, so the chains and their order come from the same stitching.
* Reset. The macros hold no state that reset sets. In reset the bank and reorder registers that feed the
  new enables are reset through their own gates, which reset opens. An access already registered when
  reset starts completes at the first edge, as in the compact derivative, and the gates stay closed after
  it until the next access.
* IR drop. The IR analysis charges the macros at the specification's fixed figures, so the SRAM models'
  saving does not reach it, and the new cells sit in two places (the band and beside the macros). The
  standard cells draw less in total, and sign-off's IR check measures the drop against run 023's 1.22%.
* Congestion at the hub. The revision adds no cell to the hub: the AND cells and their ``act_valid``
  tree stand in the band, and the macro gates beside the macros. The slice's data wires cross the hub as
  in the compact derivative, toggling only on ACT beats. The run record compares the global-route
  congestion with run 023's.

Trials and result
~~~~~~~~~~~~~~~~~

Ten trials to global route (run 025) judged the measures with the placed netlist's own power on the
workload. The slice isolation first disappeared in synthesis (025a) and then, in the slice unit, pushed
the arbiters out of the hub (025b, -48.2 ps); in the ingress unit it kept run 023's timing (025c). Leaves
at 60 ps took 310 clock buffers away (025d), and Vt recovery took 0.26 mW more and halved the hold buffers
(025j). Power recovery by repair changed nothing, a non-default rule on the whole tree and the router's
own power options cost tracks and timing, and a lower hold margin was left out to keep the compact
derivative's margin. The layout of run 025 (measures 1 to 5) gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Run 023
     - Run 025
   * - ``power_mw`` (sign-off)
     - at most 51.0 mW
     - 56.65 mW
     - 47.79 mW
   * - Standard cells, full load (own)
     - at most 16.3 mW
     - 18.11 mW
     - 16.19 mW
   * - Standard cells, idle (own)
     - at most 0.194 mW
     - 0.194 mW
     - 0.193 mW
   * - Cycles per row
     - at most 9.94
     - 9.94
     - 9.94

The idle figure meets its bound by 1.2 uW. Idle power is the ungated root of the tree (the buffers that
reach ``u_reset``'s per-unit reset registers across the die) and leakage: Vt recovery took 0.019 mW of
leakage away, and the root, which the tree builder drew with more buffers at 60 ps, added about as much.
Of the 8.86 mW saved in ``power_mw``, 6.91 mW lie in the SRAM models and are an estimate (see above);
1.95 mW are standard cells (1.92 mW in the project's own measure).

Parity-protected derivative
---------------------------

``gemv_ras`` is the low-power revision with parity on every stored word, so that a flipped bit in a weight
bank or in an ROB entry no longer reaches the receiver as a well-formed result. It drops into the
low-power revision's place: the same die, pins, power pins and ports, the same rate (9.94 cycles a row),
the same one-cycle arbitration loop and five-cycle bound from grant to operand register, and ``power_mw``
within the same 51.0 mW ceiling. The eight banks become the kit's ``fakeram7_256x34`` (the same 256 words
and timing arcs, 8.93 um wide against 8.36 um). ``make layout GRADE=gemv_ras`` builds it under ``build/ras``
from the low-power revision's patched RTL with one more patch (``eco/ras_rtl.patch``), and reads
``flow/settings_ras.tcl``, which repeats the low-power revision's settings with the new bank macro. The
interface specification's section "Parity-protected derivative" gives the function at the ports.

Parity and poison
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Place
     - What it does
     - Cost (estimate)
   * - Bank wrapper, write
     - two 16-input XOR trees form bits 33:32 from the bank's write-data register on its way to the
       macro, after the register, so no flop is added
     - 8 x 30 XOR2
   * - Bank read register and crossbar
     - the read register and each lane's crossbar output carry 34 bits instead of 32
     - 16 flops, 8 x 2 bits of AND-OR
   * - Lane operand register
     - holds the two parity bits beside the weight word
     - 16 flops
   * - Lane product stage (checker)
     - ``product_poison`` is set when a half and its parity bit hold an odd number of ones, beside the
       multipliers, from the operand register
     - 8 x 33 XOR2 and OR, 8 flops
   * - Lane adder tree, accumulator, result hold
     - ``tree_poison``, ``row_poison`` (restarts at the row's first word, beside the accumulator) and
       ``hold_poison`` (loaded with the sum) carry the row's flag to the ROB
     - 24 flops, 8 gates
   * - ROB completion and write
     - the winner select carries the flag as bit 46 of the entry; the macro's bit 47 is the even parity of
       bits 46:0, formed from the write register
     - 1 flop, 46 XOR2, 8 AND-OR
   * - ROB read
     - ``read_error`` is the XOR of the 48 stored bits; the flag or the error inverts bit 46 inside the
       parity tree that already forms it
     - 47 XOR2, one OR, one XOR level

The estimate is 65 flops and about 700 gates, about 765 cells or 2.0% of the low-power revision's. Synthesis of the
patched RTL gives 39,099 cells against 38,457 (642 more), 9,303 flops against 9,238 (65 more) and
7,086 um2 against 6,984 um2 of cell area (102 um2 more), 1.7% more cells.

The check sits in the product stage on purpose. Checking at the bank's read register or behind the
crossbar would put an XOR tree in the path from the SRAM to the operand register, which is the five-cycle
path's last stage. In the product stage the checker starts at the operand register, as the multipliers
do, and its five or six levels lie far below their 18 to 19. The grant loop (request, arbiter, grant,
next request) sees none of it. At the ROB the error and the flag join the existing 63-input parity tree
of bit 46, two levels deeper (eight against six in a generic mapping), on the path from the ROB macro's read data to the skid entry and the
output register.

Cases that the design must get right, and how it does:

* The last word of a row: its check reaches ``tree_poison`` with ``tree_last``, and ``hold_poison`` is
  loaded from ``row_poison_next``, which includes that word, at the same edge as ``hold_sum``.
* A result held in a lane while the ROB's write port serves another lane: the flag is a bit of the hold
  register and waits with the sum until ``hold_taken``; the winner select carries it with the row.
* A slot reused after a poisoned row: the next ROW writes new words with new parity into its banks, and
  its result writes a new entry with its own flag and parity. The lane's flag restarts at the next row's
  first word.
* A stolen row: a lane that takes another lane's row reads the same words and checks each itself, so the
  flag follows the lane that computes the row.
* A reset in mid-traffic: the poison flops are data flops, qualified like the sums by ``tree_valid`` and
  ``hold_valid``, which reset clears, and ``row_poison`` starts again at every row's first word; the ROB's valid bits are cleared, so a poisoned
  entry left in the ROB is never read, and the output register is cleared. The first result after the
  reset is poisoned only by its own words.
* A CFG behind a poisoned result waits for its transfer as for any other: the flag changes no credit,
  valid bit or count.
* Scan: the 65 new flops are scan flops like the others, stitched into the eight chains; while
  ``scan_en`` is 1 the macros are neither read nor written, as before.
* X on parity bits never written: a lane reads only words of its row, which the row's eight beats have
  written with their parity, and an entry is read only after its write. Bits 63:48 of an ROB entry are
  written 0 and left out of the check.

Power: the new cells switch with the weight data. At about 2% of the cells and of average activity they
cost about 0.3 mW of the standard cells at full load (estimate 0.2 to 0.45 mW). The wider macros have the
same clock and access energy in the kit's views and 0.013 pJ per data pin edge, about 0.05 mW more. We
expect ``power_mw`` near 48.15 mW against run 025's 47.79 mW. Idle, the lanes' and banks' gates are closed, so only leakage
grows, by about 1.5% of the standard cells' (about 2 uW). One rebuild of the clock tree moved the
low-power revision's idle power by about 0.019 mW, far more than this, so the level gets no own power
bound beyond the requirements' idle ratio of 15%: its standard cells' full-load and idle power are
reported beside the low-power revision's 16.19 and 0.193 mW and these estimates.

Floorplan
~~~~~~~~~

The macros stay where the low-power revision has them, with the wider banks. Each bank pair keeps its
14.04 um channel (the architecture asks for at least 14 um), so the bank column grows from 61.52 um to
63.80 um, and the hub, whose width follows from its cell area, starts 2.28 um further east. The lanes'
region during global placement narrows by about as much, from 25.84 um to 23.57 um, which is the
layout's main cost. Macro area rises from 3,043 to 3,235 um2 and the starting utilization from 58.3% to
60.0%. The halos (2.0 um), the pins (held to the low-power revision's places and layers), the power grid
and the spare modules are unchanged. The crossbar's data grows by 6% (34 bits to each of eight lanes), in
the hub's wiring, where run 025's global route had its overflow. We judge the floorplan at placement and
global route against run 025, and route only with no overflow and timing nearly met.

Function without faults
~~~~~~~~~~~~~~~~~~~~~~~

The locked bench with ECO 1's and ECO 2's bench patches passes unchanged on the patched RTL: every result
is bit-exact with the reference model, as in the low-power revision. The fault-injection tests are a
bench patch of this level (``eco/ras_bench.patch``) that adds a phase behind ``+faults=1`` and changes no
existing check. The project's own proof compares a proof copy of this level with the
low-power revision's patched RTL. The copy is this level's RTL with ``arrive_poison`` tied to 0 in
``gemv_rob.sv`` before synthesis (no error from the checkers or the stored flag reaches the port); its
netlist then has the bank macros narrowed to 32 bits, since ``wd_in[33:32]`` and ``rd_out[33:32]`` have
no counterpart, and the ROB's ``wdata_in[47:46]`` written 0, as the low-power revision writes them
(``scripts/narrow_macros.py``). The macros are cut out as in every proof. What it shows is that with no
error every output, register and remaining macro pin is the low-power revision's. It cannot show that the
checkers detect anything, or that they never raise false poison: every new flop reaches only the tied or
narrowed points. A parity polarity or bit-order slip, or a flag that sticks, poisons fault-free rows, which
the locked bench fails on; the injection tests show detection. As one flat proof
(``make equivalence-revision``) it was not decided in five runs (run 027, Own checks), because its stage
hints describe this level's own reference, whose register cells are numbered apart from the low-power
revision's. It is decided module by module (``make module-proof``, run 029): the eight modules that the
patch leaves untouched are identical in text, and each of the seven changed modules, the top among them
with the untouched units as boxes, is equivalent to its low-power counterpart on the low-power ports, with
the new parity inputs free. In that proof copy the bank macro is the 256x32 one on bits 31:0, which
leaves the macro models' width out of the claim.

The ROB's credit count keeps the output skid entry empty whenever a result arrives, so the ``skid_valid``
term of the sequence bit is 0 at every arrival. A formal proof on this level's RTL shows it (run 030), and
the ROB asserts it in every bench run.

Placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first layout of the level (run 027, 8 threads) against the low-power revision's run 025:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage, figure
     - Run 025
     - Run 027
   * - Placement, setup WNS at SS (ideal clocks)
     - +54.2 ps
     - +24.2 ps (lane 0 ``stage_word`` to ``u_dispatch.epoch_rows``)
   * - Clock tree, setup WNS at SS
     - +29.5 ps
     - +25.3 ps (``u_rob.write_entry`` to the ROB macro's ``wdata_in[47]``, the new parity)
   * - Global route, setup WNS at SS
     - +4.5 ps
     - +1.5 ps (lane 2 ``stage_word`` to ``u_dispatch.epoch_rows``)
   * - Global route, gcell edges over the adjusted capacity (overflow)
     - 8 (0)
     - 22 (0)
   * - Routed after the ECO stage, setup WNS at SS / hold WNS at FF
     - +26.0 / +16.5 ps
     - +18.6 / +16.0 ps (``r_ready`` to ``u_rob.r_data[26]``)

The wider bank column moves the dispatcher's band and the lanes apart, and the lane-to-dispatcher paths
lose about 30 ps at placement; routing and repair bring them back, and the worst routed path is again the
result port's. The global route's 22 crowded edges lie near the hub (the worst at 131% near
(80.9, 37.6) um, 19% of the die above 115%) with no edge short of tracks, so the layout was routed with no
overflow and setup met at global route, as run 025 was.
