Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it.
Rows 1 to 18 come from that first review, and rows 19 to 21 from a second review of the fixed plan. Each fix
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
     - Two slice registers, one for each epoch, chosen per row.
     - ``workload`` and ``sustained6``, with 3-row and ``LANES``\ +1-row tokens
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
