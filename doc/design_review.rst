Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it.
Rows 1 to 18 come from that first review, and rows 19 to 21 from a second review of the fixed plan. Rows 22
to 29 come from a review of the plan as changed for 10 lanes, rows 30 to 32 from faults that the bench, the
gate-level simulation and the scan shift simulation found in the design, and rows 33 to 36 from a review of
the change to three slice registers. Rows 37 to 41 come from a review of the plan as changed for the
1.2 GHz grade, rows 42 to 56 from a review of the specification change and plan of ECO 1 (parity on
``r_data[46]``), rows 57 to 77 from a review of the plan of revision B (spare cells and the reset path
into the core gate), rows 78 to 91 from a review of the plan of ECO 2 (the sequence bit on
``r_data[47]``, in metal alone on revision B) in its first version, and rows 92 to 98 from a review of the
plan of the compact derivative (``gemv_compact``), rows 99 to 106 from a review of the plan of its
low-power revision (``gemv_compact_lp``), rows 107 to 117 from a review of the plan and specification
of the parity-protected derivative (``gemv_ras``), and rows 118 to 122 from a review of release 1.7. Each fix
is part of the plan or of the specification. Bench runs are named by their ``+test=`` plusarg, and each runs
with ``+seed=N``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The engine is idle and an ACT begins. The ungated skid buffer pops beat 0 on an edge that the stopped
       parser never sees, and every later packet is framed wrongly. A beat in the cycle the gate closes is
       lost the same way.
     - serious
     - A beat leaves the skid buffer only on an edge the parser receives. A held beat or a high ``w_valid``
       keeps the engine out of idle.
     - ``wakeup`` (each packet type after a long idle, and a beat at every offset from 0 to 40 cycles after
       the last result)
   * - 2
     - Tokens of 3 rows with one slice register. Every token boundary waits for the last old row's last
       activation read, so a row costs 13 to 16 cycles.
     - serious
     - Two slice registers, one for each epoch, chosen per row (three since row 22).
     - ``workload`` and ``sustained6``, with 3-row and ``LANES``\ +1-row tokens, and ``tokens3``
   * - 3
     - Reset, then ROWs, then an ACT. The rows wait on epoch 0, the ACT toggles and waits for epoch 0 to
       drain, and the stream stops for good once 64 rows are held.
     - serious
     - An ACT loads the current epoch's register while that register is not loaded, without toggling.
     - ``corners`` (rows before the first ACT, from power-on and after a reset), ``reset`` (restart with each
       packet type)
   * - 4
     - Many valid ROB entries and ``r_ready`` low. With a read always in flight, a third read goes into a
       full two-entry output buffer, the result is lost and its slot freed.
     - serious
     - A credit count of output entries that no read in flight has claimed.
     - ``backpressure`` (long stall with every slot held, then random ``r_ready``), ``corners`` (exactly 64
       rows held)
   * - 5
     - Idle with the gates closed and ``rst_n`` low for one cycle. The force-open enable arrives after the
       internal reset has ended, and tag, mask and epochs survive.
     - serious
     - Force-open from the first retiming flop, and an internal reset stretched past the gates' enable
       latency.
     - ``reset`` (one-cycle reset of an idle engine), see also row 21
   * - 6
     - ``r_valid`` and ``r_ready`` high in one cycle. If ``r_ready`` may reach only a flop, the output
       cannot move on at that edge, and a result is sent twice or lost.
     - serious
     - ``w_valid`` and ``r_ready`` drive the skid buffers' load enables through one gate level, inside their
       budgets.
     - every run (the model takes each result exactly once), ``backpressure``, and sign-off setup and hold in
       ``func``
   * - 7
     - The input skid buffer ungated and the output one below two gates. Their clocks differ by 80 to
       100 ps, far outside sign-off's window around the port registers' mean arrival.
     - serious
     - Every port register one gate below the root, the input stage behind its own root-level gate and the
       output stage behind the core gate only.
     - sign-off clocks check at SS after clock tree synthesis
   * - 8
     - ``scan_en`` fixed by case analysis in both modes, so the test-enable paths are never timed.
     - serious
     - ``scan_en`` is free in ``shift`` and timed with 40% of the period.
     - early sign-off run in ``func`` and ``shift``
   * - 9
     - Counting from the first ROW, the 64-slot fill runs at the input pace, and a design that sustains 13
       cycles a row reports 12 or less over a few hundred rows.
     - serious
     - Count from the 65th accepted ROW header, in runs of at least 1,000 rows.
     - ``workload`` and ``sustained6`` (``FIGURE cycles_per_row``)
   * - 10
     - Two mirrored bank pairs with 14 um channels need 61.4 um, more than a third of the outline's width,
       and west pins beside the banks would fall on blocked layers.
     - serious
     - A bank column of about 62 um with the hub east of it, and west pins in the band between the bank
       rows.
     - first placement, with the ``pin_sides`` and ``utilisation`` checks
   * - 11
     - At a row boundary the next word is word 0 of another slot, in bank ``s' mod 8``, not the next bank
       (6 lanes, or after a steal).
     - minor
     - The lane holds its next row before its last word and builds the request from that slot.
     - ``sustained6``, ``workload``, ``corners`` (one lane)
   * - 12
     - A lane that is masked off is always idle and would steal rows.
     - minor
     - A masked lane never asks for work.
     - RTL assertion that a masked lane starts no row, ``corners`` (single-lane and partial masks),
       ``sustained6``
   * - 13
     - An idle lane steals a row of a new epoch whose register is not loaded, and holds it.
     - minor
     - Only a row whose epoch register is loaded is taken.
     - ``corners`` (ACTs back to back with rows pending), ``mixed``
   * - 14
     - The extreme sum, all elements at -128, is +2^21, which needs 23 signed bits, not 22.
     - minor
     - Figure corrected. The accumulator stays INT32.
     - ``corners`` (all -128, and +127 against -128)
   * - 15
     - Registered ``w_ready`` and ``r_valid`` cannot fall in the cycle in which ``rst_n`` first goes low.
     - minor
     - Both are cleared by the sampled ``rst_n``, and a beat transferred at that edge is discarded.
     - ``reset`` (mid-traffic resets of 1 to 4 edges, a result taken at the reset edge), ``mixed``
   * - 16
     - A chain that ends on a datapath flop puts X on ``scan_out`` in functional mode.
     - minor
     - Every chain ends on a flop that reset clears.
     - four-state simulation after reset (``xprop``), on the stitched netlist
   * - 17
     - The usable cycle of 820 ps left out flop setup and the derate on unshared clock paths.
     - minor
     - Budget against about 775 ps.
     - sign-off setup at SS
   * - 18
     - The size limit of 96,000 cells was read as easier than the requirement's 48,000.
     - not adopted
     - The limit is the size check's ceiling on the synthesized netlist, whose count moves by half with
       synthesis settings alone. The 48,000 placed cells are reached through ``LANES`` and reported from the
       placed layout.
     - sign-off size check, placed cell count in the run table
   * - 19
     - A result read from the ROB but not yet in the output buffer counted as done. On a quiet stream the
       core gate could close, or a CFG apply, while it was in transit, so it was lost, sent twice or given
       the new tag.
     - serious
     - A row is outstanding until its result is in the output buffer, from the credit count. The idle term
       and the CFG wait both use it.
     - ``reset`` (a CFG waiting behind the last result, with ``r_ready`` high and random), ``wakeup``
       (beats at every offset after the last result)
   * - 20
     - Idle engine with ``w_ready`` high and ``rst_n`` low for one edge. The input stage's gate is closed,
       so ``w_ready`` stays high and a beat raised right after E0 is taken during reset.
     - serious
     - The input stage's root-level gate is enabled while ``rst_n`` is low.
     - ``reset`` (``w_valid`` raised right after a one-cycle reset of an idle engine, first beat taken at
       E1+13)
   * - 21
     - Idle engine with tag 0x1234 and one lane, one-cycle ``rst_n``. The force-open ends before the unit
       reset registers release, so some registers keep their state and ``w_ready`` may never rise.
     - serious
     - Every gate is forced open from the first retiming flop until at least two edges after the unit reset
       registers release.
     - ``reset`` (results carry tag 0, and 32 rows finish in the time only several lanes allow), RTL
       assertions that reset clears the configuration and that a masked lane starts no row
   * - 22
     - A stream of tokens of exactly 3 rows with two slice registers. The ACT of token n+2 waits for the
       last activation read of token n, which needs about 56 cycles in a lane, so each token boundary
       stalls and a row costs about 13.5 cycles (14.0 measured) against the goal of 12.
     - serious
     - Three slice registers, an epoch that counts 0, 1, 2. An ACT waits only for the token three back,
       and the stream alone sets 11.7 cycles a row.
     - ``tokens3`` (fails above 12.0 cycles a row, 11.66 measured at 8 and 10 lanes)
   * - 23
     - The 64-cycle bound for one ROW on an idle engine said nothing of later ROWs. A second ROW sent
       behind it can take the bank ports and delay the first result legitimately.
     - serious
     - The bound holds only while no further ROW header is accepted until the result is transferred.
     - ``lanes`` (single rows on each lane alone, 50 of 64 cycles used at 8 lanes)
   * - 24
     - The raw ``rst_n`` opens the core clock gate in the same cycle. That gate sits at the clock root, about
       250 ps ahead of the mean arrival from which the 50% input budget counts, so the path keeps little
       margin.
     - minor
     - No RTL change, since the term is what lets ``r_valid`` clear at power-up (row 30). Clock gates are LVT,
       and the path's slack stands in each run record.
     - sign-off setup at SS in both modes (run 007)
   * - 25
     - The plan did not say how the port flops' clear holds between the sampled ``rst_n``, the first retiming
       flop and the unit reset register. A gap of one edge would let a port accept a transfer in reset.
     - minor
     - The plan states the clear terms, ``~rst_n | ~rst_seen_n | input_rst`` and the same with ``rob_rst``.
     - ``reset`` (pulses of one to four edges in mid-traffic, and an access in the first cycle after each)
   * - 26
     - The plan described the arbiters' state as one-hot, the activation select as taken in the lane's
       operand cycle, and the throughput at 8 lanes while the design had 10.
     - minor
     - The plan describes the thermometer mask, the select registered in the hub one cycle ahead, and the
       throughput as a function of ``LANES``.
     - ``corners`` (all lanes on one bank), ``workload``, ``sustained6``
   * - 27
     - At 10 lanes the loop's request and grant wires reach about 80 um, against 50 um in the budget.
     - minor
     - The budget allows 50 to 80 um. With 8 lanes the lane columns are shorter.
     - sign-off setup at SS (run 007)
   * - 28
     - ``LANES`` was chosen from a routed count at one value and a placed estimate at another, whose cells
       differ by the tree, repair and hold buffers.
     - minor
     - Every value tried is laid out by the same flow and compared on routed cells, taps and fill aside.
     - run 007 (routed counts at 8 and 9 lanes with three registers, 10 with two)
   * - 29
     - The drain bound did not require every beat of the outstanding ROWs to have been accepted. A ROW cut
       short by a quiet stream can never finish.
     - minor
     - The bounds hold only once every beat of the outstanding ROWs and every ACT that they use has been
       accepted.
     - ``bursts``, ``lanes`` (the drain bound is applied only after every beat has been accepted)
   * - 30
     - Power-up with the core gate's enable flop low and ``r_valid`` high. The enable stays low through
       reset, since idle needs an empty output buffer, and ``r_valid`` never clears.
     - serious
     - A low ``rst_n`` opens the core clock gate directly.
     - sign-off gate-level simulation of every run from three random starts and from all ones
   * - 31
     - The register-level clock gates that synthesis infers had their test enable tied low, so the
       registers behind them held still during a shift and the chains broke.
     - serious
     - The scan swap connects the test enable of every clock gate to ``scan_en``.
     - the project's scan shift simulation through all 8 chains on the routed netlist
   * - 32
     - After a reset, ROWs and then a CFG before any ACT, or more than 64 ROWs before the first ACT. The CFG
       or the 65th header waits for rows that wait for an ACT behind it, and the stream stops for good.
     - serious
     - Sender rules in the specification: an ACT before the next CFG once ROWs are sent, and before the 65th
       ROW after a reset.
     - ``lanes`` (64 rows held by rows waiting for the first ACT, then the ACT), the bench's sender keeps both
       rules in every run
   * - 33
     - The third 1,024-bit register and the 96-to-1 word select of each lane add about 7,000 cells, so at
       10 lanes the design would land near 57,000 cells and 49.5% in the old outline.
     - serious
     - ``LANES`` is 8, from routed counts at 8 and 9 lanes, and the outline is derived again at 46%.
     - run 007 (49,481 routed cells), ``check-layout`` (46.0% at the floorplan)
   * - 34
     - The timing budget still named a 64-to-1 activation select.
     - minor
     - The budget names the 96-to-1 select, which still fits in about 0.5 ns.
     - sign-off setup at SS (run 007)
   * - 35
     - The plan did not state the reset state and width of the epoch logic. A counter left set across a
       reset, or one of 6 bits that wraps under a 64-row token, lets an ACT overwrite a register in use or
       wait for good.
     - minor
     - Reset clears the epoch, the three loaded flags and the three counters, which count 0 to 64 in 7 bits.
     - ``corners`` (a 64-row token followed by empty tokens, and an epoch that wraps twice on one lane),
       ``reset``
   * - 36
     - The last word of a row and the first word of a row of the next token, granted in consecutive cycles,
       would read the wrong register if the select took the lane's current epoch.
     - minor
     - The epoch travels down the read pipeline with the word index.
     - ``tokens3``, ``corners`` (one lane running rows of consecutive tokens back to back)
   * - 37
     - The grade's tree is shorter, so with the released arrival at ``clk`` its port registers clock about
       40 ps earlier than the released macro's. A top balanced to the released views would lose that much
       of the 400 ps weight budget and of the result stream's hold at the neighbours.
     - serious
     - The grade is a drop-in for placement and wiring, not for clock balance. The integration notes give
       each grade's insertion delay, and the top balances its neighbours to the grade's Liberty views.
     - run 012 (insertion delay 260.2 ps at SS against 299.5 ps), integration notes (speed grades)
   * - 38
     - Every tree buffer is SLVT, and the buffers behind the closed core gate still leak, so the idle
       ratio rises while full load rises only with the frequency.
     - serious
     - The ratio is measured on the grade's routed netlist in ``make signoff GRADE=gemv_fast``, with the
       scan shift, four-state and bench checks of the grade.
     - run 012 (1.75% of full load, limit 15%)
   * - 39
     - The plan gave the ``rst_n`` loss at 833 ps without its arithmetic and no derived budgets for the
       grade.
     - minor
     - The plan derives the stream budgets (406 ps and 361 ps), the logic budget (about 720 ps) and the
       30 ps net loss of the ``rst_n`` path.
     - run 012 (``rst_n`` path -22.2 ps on the released layout, +43.4 ps on the grade)
   * - 40
     - The grade's pins come from a committed list of coordinates, which goes stale if the released
       floorplan moves, and the two abstracts differ in their obstructions.
     - minor
     - ``make ci`` writes the list again from the released floorplan and fails if it differs from the
       committed one. The top routes no signal over the macro on M1 to M7, so the obstructions on those
       layers do not matter to it, and ``compare_lef.py`` shows the outline and pins equal.
     - ``make ci`` (``pin-places-check``), run 012 (``compare_lef PASS``)
   * - 41
     - The plan still named only the released SRAM power for IR.
     - minor
     - The plan states the grade's 1.29 mW a bank and 0.86 mW for the ROB macro, from the grade's limits.
     - run 012 (IR 0.95% VDD, 0.93% VSS)
   * - 42
     - The ECO's make call built its start, the released layout, with the patched RTL: the sub-make took
       the exported RTL list, so the update found nothing to change and every frozen check would pass on a
       layout that was never released.
     - serious
     - The released build gets the released RTL list and thread count on its command line. The ECO stage
       fails when the update adds no cell, and the size goals have lower bounds.
     - run 014 (released ``final.def`` rebuilt to sha256 ``00b2467b...`` beside the ECO; 46 cells added)
   * - 43
     - The update reads the whole new synthesis, which is restructured everywhere, and nothing holds it to
       bit 46. A changed cone elsewhere would go unnoticed until sign-off.
     - minor
     - The ECO stage compares the driver of every input of every released cell before and after the update
       and fails on any change outside the target list (the D pins of ``skid_data[46]`` and
       ``r_data[46]``), or on a target that kept its signal. Sign-off's ``equiv`` then proves the whole
       netlist equal to the new synthesis.
     - run 014 (2 inputs changed, both targets; ``equiv`` PASS)
   * - 44
     - The plan's size of 45 to 65 gates is below the 61 two-input XOR gates that 62 inputs need.
     - minor
     - Synthesis builds the tree partly from full adders (three-input XOR at the sum), so the cone is 45
       gates plus one inverter. The goals hold 45 to 50 cells added, 1 to 3 removed, none resized or moved.
     - run 014 (18 full adders, 21 two-input XOR and XNOR gates)
   * - 45
     - "Outside reset" and "from E0 to E1+11" can be read one edge apart from the Reset table.
     - minor
     - The specification gives one window: the rule holds in every cycle after edge E1+12 until the next
       E0, and ``r_data`` is not specified in the cycles after edges E0 to E1+11, as in the Reset table.
     - ``reset`` (bench checks parity and bit 47 from E1+12 on, in every cycle)
   * - 46
     - The first sign-off configuration of the ECO had no frozen table, and the removed tie cell and the
       fill that is taken out and put back would fail ``placement``.
     - minor
     - The frozen table keeps placement, pins, pin order, outline, clock tree and ports, and lists the three
       removed cells by the names that the failure prints. Sign-off does not count fill in ``placement``.
     - run 014 (``frozen`` 6 of 6)
   * - 47
     - The router works again on neighbours of the rerouted nets and on clock wires near them, so more
       than the touched nets move, and clock arrival at the port registers can change.
     - minor
     - The base metal layers are not frozen. ``nets_rerouted`` has a goal, and the clock, slack, port skew
       and electrical checks run on the ECO's layout.
     - run 014 (``nets_rerouted`` 372 for 124 touched nets; ``clocks``, ``slack``, ``electrical`` PASS)
   * - 48
     - A new cell fed only by tag bits could be placed near the tag flops in the west and pull long wires
       through the hub.
     - note
     - Each input of a new cell moves to the copy of its signal, in the same buffer tree, whose driver lies
       nearest the targets, and each new cell starts at the mean place of its pins. The first try, without
       either, placed cells from x = 63 um and missed setup by 639 ps.
     - run 014 (all 46 cells between x = 134.8 and 162.1 um, picture of the patch)
   * - 49
     - The plan's timing figures were not from a recorded run, rest on the typical-only model of the ROB
       memory, and "not lengthened" for the ``r_ready`` path was not shown.
     - minor
     - Run 014 gives the slack of bit 46 beside bit 45 on both layouts at SS and FF, as estimates where the
       ROB memory's model takes part.
     - run 014 (``r_data[46]`` D +69.4 ps against +74.1 ps released, bit 45 +71.0 ps)
   * - 50
     - If the plan's "no new flop" were wrong, a new sink on the locked tree and a new chain stage would be
       needed, and ``eco_netlist.py`` checks only the number of clock gates.
     - note
     - The claim holds: both flops were built, scanned and clocked in the release. The update reports 0
       registers come or go, and ``clock_tree`` is frozen with no exception; the scan chain order of the
       ECO equals the released one.
     - run 014 (``clock_tree`` 0 changes; chain files equal)
   * - 51
     - Could a gated clock leave bit 46 stale in the skid entry or the output register?
     - note
     - No. ``r_data`` is behind the core gate only, which closes only when idle, and ``skid_data`` loads on
       every arrival and is read only while its valid bit is set.
     - ``backpressure``, ``wakeup`` (parity checked in every cycle)
   * - 52
     - Does the parity travel with its word on every path: direct load, skid load, pop and arrival at one
       edge, reset with a result offered or in the skid entry?
     - note
     - Yes. Bit 46 is part of ``arrive_data``, which both registers take as a whole, and the parity and the
       tag field come from the same ``tag`` at the same edge.
     - ``backpressure``, ``reset``, ``mixed`` (model compares every word; parity checked every cycle)
   * - 53
     - Unknown read data reaches the parity logic, and forming the parity after the read leaves the ROB
       memory's contents without cover.
     - note
     - Unknown data never reaches the port, since the load enable is 0 then. Cover of the memory was not
       asked for, and storing a parity in a spare bit would change the memory's pins. The specification
       says what the parity covers.
     - ``xprop-placed`` on the ECO's netlist; specification (Builds and bit 46)
   * - 54
     - What the receiver can and cannot detect was not stated, and no port shows which build is fitted.
     - note
     - The specification says the parity shows an odd number of flipped bits from the ROB's read port to
       the receiver and nothing else. The integration notes say which builds carry it.
     - specification (Builds and bit 46), integration notes (ECO 1)
   * - 55
     - The plan left out the project's own checks, the records and the LEF comparison for the ECO.
     - minor
     - ``make signoff GRADE=gemv_eco1`` runs the project's own checks on the ECO's layout, ``compare_lef.py``
       compares its abstract with the released one, and run 014 records them.
     - run 014
   * - 56
     - The specification named an internal event ("fixed when the result is formed") and stated the rule
       twice.
     - note
     - The text now says that bit 46 belongs to its word, stable and held with it.
     - specification (Builds and bit 46)
   * - 57
     - The reach was derived from the wire alone; the spare's input pin and the slower edge it passes on were left out, and the full adder's sum output is far weaker than an x1 gate.
     - serious
     - The derivation now counts the pin and the slew: a 19.7 um detour costs 81.6 ps at SS (9.1% of the period), and 91.4% of logic cells have that slack. The full adder's inverted outputs go through a module inverter before a long wire. The reach stays 19.7 um. The flow uses no drive below x1 (the thin cells are not used), so the weaker drivers named do not occur.
     - run 016b (slack of every logic cell's output at SS); plan (Spare cells)
   * - 58
     - Spare flops hang directly on the core gate, one gating level above the unit flops that a fix would join, so they could be clocked up to 100 ps early.
     - serious
     - Measured: the tree balances every sink, and each spare flop's clock arrives within -13.9 to +10.4 ps of the median of the flops within reach. A flop that must hold uses the module's AO22 as its load mux.
     - run 016b (clock arrival of every flop at SS)
   * - 59
     - A module cannot hold a fix that re-forms a 6- or 7-bit count, a fix in a replicated unit needs eight sets, and two modules reached the ROB's output register.
     - serious
     - Partly taken: 88 modules now, about three within reach of a logic cell on average. The plan states that such fixes, and one of ECO 1's size, remain base-layer ECOs. No census of likely fixes was made.
     - plan (Spare cells, What it serves); open
   * - 60
     - The cover measured from bin centres and allowed 3 um for a module's spread, so its margin was spent twice, and cells added after the stage were not in it.
     - serious
     - Confirmed by the routed check (20.6 um, 91 cells beyond). The cover now tests each bin's far corner on 1.35 um bins, allows 2.5 um for the module and later cells, and the modules are packed and fixed so that they keep their shape. Routed reach 17.4 um, 0 cells beyond.
     - runs 016b and 016 (scripts/spares.py on the routed layout)
   * - 61
     - A metal-only change holds only if a rebuild reproduces the base layers, and the next ECO's use of the list, including dont_touch, is not defined.
     - serious
     - The layout rebuilds to the same final.def from a clean checkout (release 1.3). The plan gives the next ECO's steps: clear dont_touch on the spares and tie nets it uses (the database refuses otherwise, ODB-0369/0370/0372, tried), frozen base_layers from revision B's final.def, antennas by layer changes only.
     - run 017 (rebuild); plan (Spare cells, The list)
   * - 62
     - Nothing performs a metal-only fix, so the revision's purpose is untested.
     - serious
     - Not done in this revision: a rehearsal of a fix on the spares is the first step of the next ECO. Listed as open.
     - open
   * - 63
     - Five percent of the period is more than the slack of the paths the composition targets.
     - moderate
     - The allowance is now stated as what the reach costs (81.6 ps) and measured against the slack of every logic cell: 97.8% of the control units' cells have it. Cells with less need a closer spare or a base-layer change.
     - run 016b
   * - 64
     - The count of 64 was not derived, and the cover could take all of it.
     - moderate
     - The count now follows the cover: 80 modules for the cover and 8 by share, 88 in all; the stage prints the cover's count and fails if it exceeds the plan's.
     - run 016 (3_spares.rpt)
   * - 65
     - No spare flop runs on the free clock, where the reviewed control hazards and the core gate's enable are.
     - moderate
     - Not taken: a fix in the ungated units is a base-layer change, as the plan states.
     - plan (Spare cells, Electrical)
   * - 66
     - Spares go in without room and are not held in place, so legalization can split a module.
     - moderate
     - Each module is packed into two rows of free sites and fixed; legalization moves the logic around it.
     - run 016 (module boxes in doc/gemv_b_spares.txt)
   * - 67
     - Manhattan reach ignores routing congestion around the modules.
     - moderate
     - Not measured; the global route had no overflow. Listed as open for the next ECO's rehearsal.
     - open
   * - 68
     - A metal-only change has no diode for antenna repair.
     - moderate
     - The plan says the next ECO repairs antennas by layer changes only; the kit has no antenna rules in sign-off.
     - plan (Spare cells, The list)
   * - 69
     - CI does not see the spares or the restitched chains.
     - moderate
     - Not taken: CI runs the released flow to placement; revision B's layout, the spare check and the scan shift run in make signoff, as the README says.
     - make signoff GRADE=gemv_b
   * - 70
     - The reset fix covers one gate, and its gain depends on how repair buffers the rest of rst_n.
     - moderate
     - Confirmed: in the final layout repair shares an inverter with the ROB's reset and the path has +15.8 ps (flow), against +33.5 ps in run 016b. Every rst_n endpoint was reported; the other gates and flops have 46 ps or more. Placing the root before global placement was not tried.
     - run 016b (rst_n endpoints at SS and FF); run 016
   * - 71
     - The spare check's self-test could fail on a correct layout, and the check missed several bad cases.
     - moderate
     - The self-test counts a bad copy as caught only where it adds a fault; the check also traces each spare flop's clock to the core gate, SE to scan_en and SI and QN to the chains. Keep-outs and dont_touch are not checked by it.
     - scripts/spares.py --self-test in make signoff-checks
   * - 72
     - The reset budget's arithmetic did not close and named the wrong setup arc.
     - minor
     - The plan now takes the figures from the routed path report of the final layout.
     - plan (Reset into the core gate)
   * - 73
     - One tie cell drives up to 31 inputs under dont_touch.
     - minor
     - Sign-off's electrical check passes (fanout and capacitance).
     - run 016
   * - 74
     - BUFx4 is a poor hold fix.
     - minor
     - Not changed: an inverter pair gives about the same delay; the buffer is for long wires.
     - none
   * - 75
     - The cell count moves further from the requirement's figure without a written reason.
     - minor
     - The plan and README give the spares' count and share and say they carry no present function.
     - README (targets table)
   * - 76
     - Chain lengths and the shift hold across gating depths are not stated as checked.
     - minor
     - The scan shift simulation runs through every chain of revision B; shift hold is in sign-off's slack check.
     - make signoff-checks GRADE=gemv_b; run 016
   * - 77
     - Revision B takes the slot's abstract, but its timing views differ from the release's.
     - minor
     - The integration notes say the top level balances to revision B's own Liberty views.
     - integration notes (Revision B)
   * - 78
     - The plan had no bench or model change for bit 47, so a broken sequence bit could pass.
     - serious
     - ``eco/eco2_bench.patch`` checks bit 47 against a count of transfers since the reset and bit 46 in every cycle after E1+12, offered or held, including a result taken at E0, resets with results in the output register and skid entry, single-edge resets while results are on their way, and the earliest result after a reset. It fails on revision B's RTL in all 12 runs.
     - bench (all runs); runs 019, 020
   * - 79
     - An arrival while the skid entry is full and popping is the only case that needs the ``skid_valid`` term, and the bench may never reach it.
     - major
     - Measured: no run of the bench reaches it (a probe in a copy of the RTL counted 0 such arrivals and 2,529 arrivals beside a transfer with the skid entry empty). The credit count leaves the skid entry empty whenever a result arrives, so the term only guards. Its gates are proved equal to the RTL by ``equiv`` and ``rtl``; a mutant that drops the term would survive, which is listed as a weakness.
     - run 020 (probe); README weaknesses
   * - 80
     - The RTL is right by reasoning in every case of the output buffer, but unproven.
     - minor
     - The bench's every-cycle check covers each reachable case (skid entry empty or full, transfer and arrival together, back-pressure, resets in mid-traffic). No formal property was written.
     - bench; none formal
   * - 81
     - The gate-level description was inconsistent and named no pins before the change.
     - major
     - The plan now gives each cell's inputs before and after, and the stage's change report lists every pin move. ``_0525_`` feeds only ``u_rob._1368_``. Sign-off's ``equiv`` proves the routed netlist equal to the patched synthesis register by register, and ``lvs`` checks the GDS against it.
     - plan (ECO 2); run 020 (equiv, lvs)
   * - 82
     - The timing table seemed inconsistent for the skid entry's bit 46.
     - minor
     - The skid entry's path from ``u_rob._1370_`` is one inverter, the output register's an OAI22 and AO22, so the new term's worst path ends at the output register. The extracted figures of run 020 are in the run record beside the plan's.
     - run 020 (eco2_change.rpt)
   * - 83
     - The output register's own loop got shorter in the first version.
     - minor
     - In the second version the loop goes through the spare AO22: hold at FF rose from 32.7 to 55.2 ps.
     - run 020
   * - 84
     - Timing rests on placement estimates, and the other loads of the nets that gain a pin are not checked.
     - major
     - Sign-off's ``slack`` and ``electrical`` check every path and pin of the routed, extracted layout at every corner and mode. ``net5809`` is the ROB's ``rob_rst`` buffer, not on the ``rst_n`` path into the core gate.
     - run 020 (slack, electrical)
   * - 85
     - The output port's clock-to-output changes, so the Liberty views differ from revision B's.
     - minor
     - The hand-off writes the ECO's own Liberty views; the integration notes say that the top level times with them. The port keeps more than 170 ps of its budget.
     - integration notes (ECO 2); run 020
   * - 86
     - The loss of spare reach was not measured, and the freed cells were not listed.
     - major
     - ``scripts/spares.py`` reports the reach of the whole modules after the ECO and the cells that lose their module within 19.7 um, and the spare list marks the used cells. The tie cell that fed ``skid_data[47]`` is not a spare and is not listed.
     - run 020 (spares)
   * - 87
     - Metal-only was asserted, not proved: no layer list and no goal for nets routed again.
     - major
     - The frozen table keeps ``base_layers`` with no exception, the goals hold cells added, removed, moved and resized at 0, and ``scripts/mask_layers.py`` compares revision B's and the ECO's GDS layer by layer; the hand-off lists the layers that differ. DRC, LVS and antenna run on the ECO's GDS.
     - run 020 (frozen, goals, mask layers)
   * - 88
     - ``dont_touch`` was not restored after the edit.
     - minor
     - The stage sets ``dont_touch`` again on module 12's gates and tie net (the spare flop stays free, as in revision B).
     - flow (ECO 2 stage)
   * - 89
     - Several claims had no figure: slew and capacitance of the new nets, power, idle ratio and Vt mix.
     - minor
     - Sign-off's electrical and power checks and the project's own checks run on the ECO's layout, and the run record gives their figures.
     - run 020
   * - 90
     - Internal words no longer hold even parity on their own, since bit 46 covers a bit 47 that the skid entry did not hold in the first version.
     - minor
     - In the second version the skid entry holds bit 47 with its word, so every internal word is even. No internal assertion checks parity; the bench checks it at the port.
     - bench
   * - 91
     - Scan and reset need the usual checks on the ECO's netlist.
     - minor
     - The scan shift simulation and the four-state reset run are in ``make signoff-checks GRADE=gemv_b_eco2``; the chains are revision B's.
     - run 020
   * - 92
     - The requirements' 46% starting utilization cannot hold in the derivative: its cells and macros
       (10,008.6 um2) at 46% need a die of about 23,062 um2 against the 18,440 um2 bound, and the plan did
       not say that the start departs from it.
     - major
     - The plan states that the derivative's specification bounds the die, which leaves a start of at least
       58.2%, and the layout check holds the start to the planned 58.2%. The README lists the starting
       utilization of the derivative as 58.2% beside the 46% target, as not met by the outline's cause.
     - ``check-layout`` (utilisation at floorplan, die area), README targets table
   * - 93
     - Pin layers were held by no check: sign-off's ``pin_order`` compares edge and order, and the layout
       check compared names only, so a west pin moved from M6 to M4 would pass.
     - minor
     - The layout check compares each edge's pins with the released list by name and layer, in order. Its
       self-test moves one west pin from M6 to M4 and swaps two west pins, and both fail.
     - ``check-layout`` and its self-test
   * - 94
     - The hub and the band stand at the placer's density target with no headroom: the hub holds 0.705 of its
       placeable area at global placement and the band 0.692, and the plan left out the global router's own
       figure (17.9% of the die above what detailed routing can fill).
     - minor
     - No change of the outline, which the bound fixes. The plan gives the router's figure and the detailed
       route's course (29,728 violations in the first pass, 0 at the end), and each run record gives both.
     - run 023 (global route, detailed route)
   * - 95
     - ``rst_n`` reaches the core gate's enable through one gate, so a port path with a 446.5 ps budget ends
       at the earliest clock of the tree, and the plan's fix keeps hold repair off it but gives no slack.
     - minor
     - The path is the released RTL's (the gate wrapper's ``core_enable | ~rst_n``), which the derivative
       carries unchanged. The plan gives its routed slack from the sign-off run; the one-cycle reset while
       idle stays in the bench.
     - run 023 (slack), bench ``reset``
   * - 96
     - The architecture registers SRAM data in the hub, but the bank units and their read registers stand in
       the channel regions, so the crossbar cycle carries 212.7 um of wire.
     - minor
     - As in the released floorplan. The crossbar cycle has the most room of the read pipeline (+321 ps at
       placement), and the plan says where the register stands.
     - ``scripts/loop_paths.tcl`` (crossbar row), run 023
   * - 97
     - The slice register's word select, four of the five worst paths at global route in trial 022b, was
       missing from the plan's path table.
     - minor
     - ``scripts/loop_paths.tcl`` reports the word index into the activation select register, and the plan's
       table gives it at placement and after routing.
     - ``scripts/loop_paths.tcl``, run 023
   * - 98
     - Figures that did not follow from the settings: the reorder region is 717 um2 (not 660), the core
       height bound 115.28 um (not 115.1), the channels 1,687 um2, and the clock report's port groups hold
       328 registers.
     - minor
     - Corrected in the plan.
     - plan
   * - 99
     - The standard-cell target rested on mixed figures: the plan quoted the project's 18.11 mW with
       sign-off's per-instance 18.01 mW beside it, its estimate of 1.5 to 1.9 mW could miss 16.3 mW, the
       clock tree measure was not yet in the settings, and no check held the revision to the standard-cell
       bounds.
     - major
     - The plan names one measure for the bounds (the project's own, 18.11 mW) and keeps sign-off's sum
       apart. ``scripts/idle_power.py`` takes ``--full-limit-mw 16.3`` and ``--idle-limit-mw 0.194`` for this
       level in ``make checks``, and its self-test sees a bound below the full load fail. The clock tree
       measure is set in ``flow/settings_compact_lp.tcl`` once the trials at global route have measured it.
     - ``make checks`` (``idle-power``), ``checks-selftest``, runs 025a to 025j
   * - 100
     - The plan said the macros' gated clocks would arrive about 40 ps before their registers, helping hold
       into the macros. The tree builder balances each gated macro pin with its unit's registers, and in
       the first trial the macro clocks came 3 to 14 ps after them; the hold measure built on that premise.
     - minor
     - The hold measure is dropped and the timing column corrected: the read pipeline keeps its timing.
     - trial 025b (clock report)
   * - 101
     - The isolation cells stood in the slice unit, which the floorplan binds to the hub: the cells fell in
       the hub, the ``beat_data`` wires from the band kept toggling into it, and the hub's gcell edges over
       capacity rose from 11 to 27.
     - major
     - The AND cells move into the ingress unit, which the floorplan keeps in the band, and drive the
       slice's copy of the data (``act_data``).
     - trials 025b and 025c (global route)
   * - 102
     - The trial with the cells in the hub missed setup at global route by 48.2 ps on the arbitration path
       into bank 1's clock gate (run 023's layout had +0.7 ps at the same stage).
     - major
     - Cause: the displaced hub placed the arbiter's logic far from bank 1. With the cells in the band the
       trial came back to -1.7 ps at global route, within what routing recovers (run 023 went from +0.7 to
       +19.7 ps).
     - trial 025c, run 025
   * - 103
     - The estimate for the SRAM models counted each macro's 3.13 mW as clock power, but 0.15 mW of it is
       leakage and data pins. The savings are 4.48 and 2.42 mW, not 4.7 and 2.5.
     - minor
     - Corrected in the plan (6.9 mW on the models).
     - plan, run 025 (``macro_power_mw``)
   * - 104
     - The plan said no path of the result port passes the new gates. The reorder macro's read data,
       launched by the gated read clock, reaches ``r_data``'s register and the skid entry.
     - minor
     - Corrected. The path is timed by sign-off's port and setup checks as before.
     - run 025 (timing)
   * - 105
     - The IR argument (the revision draws less, so the drop can only fall) does not hold: the IR analysis
       charges the macros at fixed figures, and the new cells sit in new places.
     - minor
     - The plan leaves the figure to sign-off's IR check, against run 023's 1.22%.
     - run 025 (ir)
   * - 106
     - Reset in mid-traffic: an access registered when reset starts completes at the first edge, so the
       macro gates close after that edge, not at it. The equivalence target was not yet written.
     - minor
     - Corrected in the plan; ``make equivalence-revision`` compares the revision's synthesis with the
       compact derivative's patched RTL.
     - bench ``reset``, ``make equivalence-revision``
   * - 107
     - The fault tests run only behind ``+faults=1``, and nothing says that the sign-off bench passes it.
       Without a fault every new flop stays 0, so mutants that only weaken detection (``hold_poison`` loaded
       from ``row_poison``, a flag that never restarts, an AND for the OR of the two halves, ``read_error``
       left out of ``arrive_poison``, the flag left out of the winner select) survive, and the new signals'
       toggles are never covered.
     - major
     - ``design_ras.json`` (written by its make rule) gives the run ``+test=bursts +seed=1`` the plusarg
       ``+faults=1``, so the sign-off bench, its gate-level runs, coverage and mutants all run the fault
       phase. Each listed mutation is also planted by sign-off's faults check
       (``signoff/gemv_ras_faults.toml``) and must fail the bench.
     - sign-off ``bench``, ``mutants``, ``faults``
   * - 108
     - The own idle bound of 0.197 mW leaves about 4 uW over the low-power revision, less than the 0.019 mW by
       which the clock tree's ungated root moved idle power in one rebuild; the full-load bound's sum is also
       off (16.19 + 0.45 = 16.64).
     - major
     - The level gets no own power bounds beyond the requirements' idle ratio of 15%. Its standard cells'
       full-load and idle figures are reported beside the low-power revision's 16.19 and 0.193 mW and the
       plan's estimate, with the leakage that the parity logic adds.
     - ``make idle-power GRADE=gemv_ras``, run 027
   * - 109
     - The interface told a receiver to send a poisoned ROW again. A ROW uses the last ACT before its header,
       so a ROW sent alone after the next token's ACT is computed with the wrong activation and comes back
       with even parity; it also breaks the ascending row order.
     - major
     - Corrected: the recovery is the whole token again, its ACT and then its ROWs, from the sender.
     - ``doc/interface.rst``, Parity-protected derivative
   * - 110
     - "Parity on every stored word" overclaims: the input skid and beat registers, the dispatcher's row and
       epoch tables and the row index's registers, the crossbar select, ``operand_act`` and the slice's select
       register, the ROB's pointers and valid bits, and address faults in general give a wrong result with
       even parity.
     - minor
     - The interface lists each of them as not covered, and the slice registers as the largest store left
       open.
     - ``doc/interface.rst``
   * - 111
     - Three lines of the interface still promise even parity in every cycle after a reset, which a poisoned
       result and its held copy break.
     - minor
     - Each names the exception for ``gemv_ras``.
     - ``doc/interface.rst``, Builds and bit 46 and bit 47
   * - 112
     - The ROB's read-side parity is two logic levels deeper than before, not one, and the plan gave no slack
       for the path.
     - minor
     - Corrected, with the routed slack of the path from the ROB macro to ``r_data`` and the skid entry.
     - run 027 (timing)
   * - 113
     - The proof copy ties ``arrive_poison`` to 0, so the proof cannot see false poison (a polarity or bit-
       order slip in the parity, a flag that sticks); the plan did not say where the tie is made; the ROB's
       bits 47:46 do have a counterpart, 0.
     - minor
     - Corrected: the tie is made in a copy of the RTL before synthesis, bits 47:46 are compared as 0 against
       the low-power revision's 0, and false poison is left to the fault-free bench, which fails on every row
       if the polarity slips.
     - ``make equivalence-revision``, bench
   * - 114
     - The floorplan gate had no figures: the hub's region is only shifted east, the lanes' region loses 8.8%
       of its width, and "timing nearly met" had no number.
     - minor
     - The plan gives placement and global-route figures against run 025 (worst slack, gcell edges over
       capacity) and the rule used: route with no overflow and setup within a few ps at global route, as run
       025 did.
     - run 027 (placement, global route)
   * - 115
     - With the fault model as written a bench cannot always predict which result is poisoned: a bank request
       lands at the bank's next access whatever its address, survives a reset while pending, and applies
       during scan shift.
     - minor
     - The interface gives the recipe that is exact: flip bank words of ROWs held before their epoch's first
       ACT, and ROB entries while ``r_ready`` holds results back; the bench follows it.
     - ``eco/ras_bench.patch`` fault phase
   * - 116
     - Ordinary traffic never completes a steal, so the stolen-row case needs a directed test.
     - minor
     - The fault phase arranges a stolen row and poisons it, or says plainly where the bench cannot know.
     - ``eco/ras_bench.patch`` fault phase
   * - 117
     - Figures: 765 cells is 2.0% of the cells, not 1.6%; the 48.1 mW estimate leaves out about 0.05 mW on the
       new macro data pins; reset does not clear ``tree_first`` (function correct).
     - minor
     - Corrected in the plan.
     - plan
   * - 118
     - Release 1.7 signs ``gemv_ras`` off while ``make signoff GRADE=gemv_ras`` exits 2: the own proof against
       the low-power revision ended undecided five times, yet ``signoff/pending`` was empty.
     - serious
     - The proof is decided module by module: untouched modules identical in text, the seven changed modules
       (the top with untouched units as boxes) equivalent on the low-power ports, with a self-test that finds
       a changed module and a planted lane term. ``make signoff GRADE=gemv_ras`` runs it and exits 0, and no
       pending row is needed.
     - run 029, ``make module-proof``, ``make module-proof-selftest``, release 1.7.1 (run 031)
   * - 119
     - The flat proof's diagnosis named unpaired registers of modules the patch does not touch
       (``u_dispatch.pending``, ``u_ingress.in_packet``, ``u_ingress.beat``), and no cause was given.
     - minor
     - Cause found: the stage hints come from this level's own reference, whose register cells are numbered
       apart from the low-power revision's (``in_packet`` is ``_8590_`` there and ``_8792_`` here), so the
       hints pair the wrong registers. The netlist lines are in the record.
     - run 029, Why the flat proof did not pair
   * - 120
     - The bench never meets an arrival at a full result skid entry, so a change that drops the ``skid_valid``
       term of the arriving sequence bit would survive.
     - minor
     - The state is unreachable: a k-induction proof shows the credit count keeps the skid entry empty at
       every arrival, with cover traces of the states the argument needs and a self-test on a wrong credit
       reset; the derivative's ROB asserts it in every bench run. The change that drops the term is
       equivalent, so no planted change is added.
     - run 030, ``make skid-proof``, ``make skid-proof-selftest``, bench
   * - 121
     - Sign-off's worst setup at SS fell from +31.7 ps (run 025) to +12.5 ps (run 027) on the result port's
       path while the flow reported +18.6 ps, and the record did not say why.
     - minor
     - Explained from the two paths timed again on sign-off's parasitics: a third hold buffer on ``r_ready``
       (+28.1 ps) and a split driver of the 32 ``r_data`` enables (+11.2 ps), less a 10.4 ps earlier clock
       reference for the port budget; the flow counts from an earlier reference register. No layout change.
     - run 027e (027, Setup at the result port), ``make port-path``
   * - 122
     - Each run that decides something needs a record and a row, failed ones too.
     - minor
     - Rows 027e, 029, 030 and 031 with their records; the undecided lane trial with registers paired is in
       run 029 (Trials).
     - ``runs/runs.csv``
