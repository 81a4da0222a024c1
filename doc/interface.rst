Cloudberry-GEMV interface
=========================

``gemv`` multiplies predicted-active INT8 weight rows by a 128-element INT8 activation slice. Activation
slices, weight rows and configuration arrive as packets on one 128-bit input stream, and each row gives one
64-bit result on the output stream, in the order in which the rows arrived. This document is the
specification of what is seen at the ports. The bench and the reference model are written from it.

Every signal is synchronous to the rising edge of ``clk``. We number the rising edges. A value "at edge n"
is the value sampled at that edge, which was driven in the cycle before it. A flop output that "rises at
edge n" is 1 in the cycle after edge n.

Constants
---------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 6 to 10
     - number of dot-product lanes, set only in ``gemv_pkg`` (planned 8). Every rule here holds for each
       value in the range.
   * - ``RESET_RELEASE_CYCLES``
     - 12
     - edges from the last edge that samples ``rst_n`` low to the edge at which ``w_ready`` rises
       (also in ``gemv_pkg``)
   * - slots
     - 64
     - ROWs that can hold a slot at once

Ports
-----

============  ===  =====  =====  ==========================================  ==========================================
Port          Dir  Width  Side   Budget outside the macro                    Meaning
============  ===  =====  =====  ==========================================  ==========================================
``clk``       in   1      south  period 893 ps (``func``), 5 ns (``shift``)  core clock
``rst_n``     in   1      south  input delay 50% of the period               synchronous reset, active low
``scan_en``   in   1      south  held 0 in ``func``                          scan shift enable
``scan_in``   in   8      south  input delay 50% of the period               scan chain inputs, one a chain
``scan_out``  out  8      south  output delay 50% of the period              scan chain outputs, one a chain
``w_valid``   in   1      west   input delay 400 ps                          a beat is offered
``w_type``    in   2      west   input delay 400 ps                          packet type, read on a packet's first beat
``w_data``    in   128    west   input delay 400 ps                          beat contents
``w_ready``   out  1      west   output delay 400 ps                         the engine takes the offered beat
``r_valid``   out  1      east   output delay 445 ps                         a result is offered
``r_data``    out  64     east   output delay 445 ps                         result (see Results)
``r_ready``   in   1      east   input delay 445 ps                          the receiver takes the offered result
============  ===  =====  =====  ==========================================  ==========================================

The budgets in the table hold in mode ``func``. In mode ``shift`` every port, ``scan_en`` included, has
an input or output delay of 40% of the period. Clock uncertainty is 27 ps for setup and 8 ps for hold in
both modes. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 10 fF. ``gemv`` has no
parameter that a user sets.

Streams
-------

Both streams follow the usual valid/ready rules:

* A transfer happens at a rising edge where valid and ready are both 1.
* Once valid is 1, the sender holds valid and the data stable until the transfer, unless a reset comes
  first. The bench keeps this rule, but the design does not rely on it and takes a beat as it stands at the
  transfer edge.
* ``w_ready`` and ``r_valid`` come straight from flops, so neither depends on an input in the same cycle.
* Once ``r_valid`` is 1, it stays 1 and ``r_data`` stays stable until the transfer or until E0 of a reset.

Apart from reset, the wait behind a CFG (see Configuration) and the progress bounds (see Progress), the
specification does not fix the cycles in which ``w_ready`` or ``r_valid`` is 1. A bench must accept any
pattern that keeps these rules.

Input packets
-------------

``w_type`` is read on the first beat of a packet, and it fixes the packet's length. The ``w_type`` of later
beats is ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 72

   * - ``w_type``
     - Packet
     - Beats
     - Contents
   * - ``01``
     - ACT
     - 8
     - activation slice. Beat k (0 to 7) holds element 16k+i in bits 8i+7:8i, for i = 0 to 15.
   * - ``10``
     - ROW
     - 9
     - beat 0 is the header, with the row index in bits 13:0 and the other bits ignored. Beats 1 to 8 hold
       the 128 weights, laid out as in an ACT.
   * - ``11``
     - CFG
     - 1
     - lane enable mask in bits ``LANES-1:0``, result tag in bits 31:16, other bits ignored
   * - ``00``
     - reserved
     - 1
     - accepted and dropped, with no effect

Elements and weights are signed INT8 in two's complement. Rows of one token arrive in ascending index order.
The engine does not check this order, and nothing below depends on it.

Results
-------

A ROW gives exactly one result. Results leave in the order in which the ROW headers were accepted.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - ``r_data`` bits
     - Field
     - Value
   * - 63:48
     - tag
     - result tag in force when the ROW header was accepted (see Configuration)
   * - 47
     - sequence
     - ECO 2: n mod 2 for the n-th result after a reset, so 1 for the first. Other builds: ``1'b0``
       (see Builds and bit 47)
   * - 46
     - parity
     - ECO 1, revision B and ECO 2: the even parity of the other 63 bits (tag, bit 47, row and sum), so
       that every word holds an even number of ones. Builds without the parity: ``1'b0`` (see Builds and
       bit 46)
   * - 45:32
     - row
     - row index from the ROW header
   * - 31:0
     - sum
     - the dot product, in 32-bit two's complement

The reference computation of a ROW with weights w[0..127] against activation a[0..127] is

.. math::

   \mathrm{sum} = \sum_{i=0}^{127} w[i] \cdot a[i]

with signed 8-bit operands and exact integer arithmetic. The sum lies between -2,080,768 and +2,097,152
(all elements at -128), so it needs 23 signed bits and is exact in 32 bits with no wrap. The activation a is
the ACT that the ROW uses (see Activation used by a row).

The output port in every cycle, outside reset:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - State
     - ``r_valid``
     - ``r_data``
   * - a result is offered
     - 1
     - that result, stable until its transfer
   * - no result offered, one has been transferred since the last reset
     - 0
     - the last transferred result
   * - no result offered, none transferred since the last reset
     - 0
     - 0

Builds and bit 46
-----------------

Bit 46 of ``r_data`` lets the receiver detect a fault on the result wires. With ECO 1, and in revision B,
which builds ECO 1's function afresh, it is set so that
the 64 bits of ``r_data`` hold an even number of ones (a poisoned result of ``gemv_ras`` and its held copy
excepted, see Parity-protected derivative) in every row of the table above, that is in every
cycle after edge E1+12 of a reset until the next E0. Its value is

.. math::

   r\_data[46] = r\_data[63] \oplus \dots \oplus r\_data[47] \oplus r\_data[45] \oplus \dots \oplus r\_data[0]

so that the XOR of all 64 bits is 0. Bit 46 belongs to its result like every other bit: it is stable with
the word until the transfer and held with the last transferred word. The value 0 after a reset has no
ones and keeps the rule. In the cycles after edges E0 to E1+11 ``r_data`` is not specified (see Reset).
Nothing else changes with ECO 1 or revision B: the pins, the budgets, the other fields and the progress
bounds are those of the released builds. With ECO 2 the parity covers bit 47's new value as it covers
every other bit.

The parity covers the path from the ROB's read port to the receiver's flops. It shows any odd number of
flipped bits in a word. It does not show an even number, a word that is lost, repeated or out of order,
or a fault ahead of the ROB's read port, since the parity is formed from the word as it is read.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Build
     - ``r_data[47]``
     - ``r_data[46]``
   * - ``gemv`` release 1.0 and 1.1 (1.12 GHz)
     - 0
     - 0
   * - ``gemv_fast`` release 1.1 (1.2 GHz)
     - 0
     - 0
   * - ``gemv`` with ECO 1 (1.12 GHz, release 1.2)
     - 0
     - even parity of the other 63 bits
   * - ``gemv_b``, revision B (1.12 GHz, release 1.3)
     - 0
     - even parity of the other 63 bits
   * - ``gemv_b_eco2``, ECO 2 on revision B (1.12 GHz, release 1.4)
     - sequence bit, n mod 2
     - even parity of the other 63 bits
   * - ``gemv_compact``, the compact derivative (1.12 GHz, release 1.5)
     - sequence bit, n mod 2
     - even parity of the other 63 bits
   * - ``gemv_compact_lp``, the low-power revision (1.12 GHz, release 1.6)
     - sequence bit, n mod 2
     - even parity of the other 63 bits
   * - ``gemv_ras``, the parity-protected derivative (1.12 GHz, release 1.7)
     - sequence bit, n mod 2, poisoned results counted like any other
     - even parity of the other 63 bits, inverted in a poisoned result (see Parity-protected derivative)

A receiver that checks parity counts the ones in each word it takes, and in the word held while
``r_valid`` is 0; an odd count is a fault on the way. A receiver of a build without the parity sees bit 46
at 0 and, where it does not check parity, reads every build alike.

Builds and bit 47
-----------------

The parity on bit 46 shows flipped bits, but not a word that is lost or repeated on the way to the receiver.
With ECO 2 (``gemv_b_eco2``, revision B changed in metal alone) bit 47 is a sequence bit:

* Bit 47 of the n-th result after a reset (n = 1, 2, 3, ...) is n mod 2. The first result after every
  reset carries 1, and the bit alternates from one result to the next. A result transferred at E0 of a
  reset belongs to the results before it and is not counted after it.
* Bit 47 belongs to its result like every other bit: it is stable with the word until the transfer and
  held with the last transferred word while ``r_valid`` is 0.
* ``r_data`` is 0 after edge E1+12 until the first result, as before, so the bit is 0 there: the count
  of results after the reset is 0, an even number.
* Bit 46 is the even parity of the other 63 bits, bit 47 among them, in every cycle after edge E1+12,
  except in a poisoned result of ``gemv_ras`` and its held copy, where it is inverted.
* Nothing else changes: the pins, the budgets, the other fields, the progress bounds and the throughput
  are those of revision B.

In every cycle after edge E1+12, ``r_data[47]`` is therefore the number of results transferred since the
reset, modulo 2, plus one while ``r_valid`` is 1: the held word carries the count so far, and the word on
offer the count it will make.

The receiver's rule: it keeps an expected bit E, set to 1 when it resets the engine, and on each transfer
compares bit 47 of the word it takes with E and then inverts E. A word whose bit 47 differs from E shows
that the number of words lost or repeated on the way since the last match is odd. The receiver of a build
without the sequence bit sees bit 47 at 0 on every word and must not apply the rule.

What the bit shows and what it does not:

* It shows one lost word (the next word taken carries the bit expected for the one after it) and one
  repeated word (the repeat carries the bit of the word before it), and any odd number of words lost or
  repeated between two words that are taken.
* It does not show two words lost in a row, or any even number: the word after them carries the bit
  expected. Nor does it show a swap of two results whose numbers have equal parity (results 1, 2, 3
  taken as 3, 2, 1).
* It does not show a result lost or dropped inside the engine before the output register, such as the
  results that a reset drops (see Reset): the count starts again at each reset, and the engine numbers the
  results that reach the port.
* It does not show flipped bits; bit 46 does, and it covers bit 47 too. A single flip of bit 47 alone shows
  twice: as odd parity, and as a sequence miss.

Parity-protected derivative
---------------------------

``gemv_ras`` is the low-power revision (``gemv_compact_lp``, release 1.6) with parity on every stored
word. The pins, the budgets, the outline, the fields of ``r_data``, the progress bounds and the throughput
are those of the low-power revision. With no fault every result is the low-power revision's, bit for bit.

Stored parity:

* Each weight bank stores a 32-bit weight word with two parity bits: bit 32 makes bits 15:0 and bit 32 hold
  an even number of ones, and bit 33 does the same for bits 31:16 and bit 33. They are formed from the word
  on its way into the bank.
* Each ROB entry stores the row's result (sum and row index), the row's poison flag and one parity bit
  that makes the 48 stored bits hold an even number of ones. It is formed on the way into the ROB.
* A weight word is checked each time a lane reads it, and an ROB entry when it is read for the output
  buffer.

A ROW is poisoned when any of its 32 weight words fails its check as the row reads it, or when its ROB
entry fails its check. A poisoned ROW still gives exactly one result, in its place in the arrival order,
with bit 46 inverted: its 64 bits hold an odd number of ones. No pin is added, and nothing else of the
stream changes: the progress bounds, the credits and the CFG rules treat a poisoned result like any other.
A CFG behind a poisoned result waits for its transfer as for any result.

The fields of a poisoned result:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - ``r_data`` bits
     - Field
     - In a poisoned result
   * - 63:48
     - tag
     - holds: it is added after the ROB's read port
   * - 47
     - sequence
     - holds: the n-th result after a reset carries n mod 2, poisoned or not, and the next result's
       bit follows it
   * - 46
     - parity
     - inverted: the XOR of all 64 bits is 1
   * - 45:32
     - row
     - holds after a fault in a bank; after a fault in the ROB entry it is the row index as read, which
       may be wrong
   * - 31:0
     - sum
     - not to be trusted: after a fault in a bank it is the sum formed with the word as read, after a fault
       in the ROB entry the sum as read

The word is stable until its transfer like any other and is then held while ``r_valid`` is 0, so a
receiver that checks the held word sees the odd count until the next result is offered. The next result
is not affected: the flag belongs to one row and starts again with the next row's first word in the lane,
and the next row that takes the slot writes a new entry with its own flag and parity.

What the stored parity detects and what it does not:

* It detects any odd number of flipped bits within one 16-bit half of a weight word and its parity bit,
  in the bank macro or on the way from the bank to the lane's operand register, and any odd number of
  flipped bits among the 48 stored bits of an ROB entry.
* It does not detect an even number of flipped bits within one half of a weight word, or within an ROB
  entry: two flips in one half of a word give a wrong sum with even parity. Flips in both halves of one
  word, one in each, are detected.
* A flip in a stored word that is written again before it is read poisons nothing, since the write
  replaces the word and its parity.
* It covers the weight banks and the ROB entries only. The activation slice registers, the largest store
  (3,072 flops), are not covered, and a flip there spoils every row of its token. Nor are the input skid
  and beat registers, the dispatcher's row and epoch tables and the registers that carry the row index,
  the banks' address and write-data registers (the parity is formed after them), the crossbar select and
  the lanes' request, activation operand, product, adder tree, accumulator and result-hold registers, the
  slice's select register, the ROB's write path ahead of its parity, its pointers and valid bits, and the
  output buffer's flops. An address fault that reads a well-formed word from the wrong place is not
  detected either. Bit 46 covers the path from the ROB's read port to the receiver as before.
* It does not cover a word that is lost, repeated or out of order; bit 47 shows an odd number of lost or
  repeated words.

A receiver that checks parity counts the ones of each word it takes, as for the earlier builds: an odd
count is now either a fault on the result wires or a poisoned row, and the receiver drops the sum. To
have the row computed again the sender sends its token again, the ACT and then the token's ROWs in order,
since a ROW uses the last ACT accepted before its header and a ROW sent alone would take the wrong one. A receiver that does not check parity reads a poisoned result as a wrong sum, as it
would read a fault in any earlier build.

Where a row's data is stored
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This map is fixed for ``gemv_ras`` so that a bench can place a fault in a given word; it is not seen at the
ports.

* The n-th ROW accepted after a reset (n = 0, 1, 2, ...) takes slot n mod 64.
* Word w of a ROW (w = 0 to 31) holds weights 4w to 4w+3, weight 4w+j in bits 8j+7:8j. It is stored in bank
  (s + w) mod 8 at address 4s + (w div 8), for slot s, with its parity in bits 33:32.
* The ROB entry of slot s is at address s: sum in bits 31:0, row index in 45:32, poison flag in 46, parity in
  47. Bits 63:48 are written 0 and never read.

Fault injection in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The behavioural models of the derivative's macros take fault requests from a package, ``gemv_fault``, that
a bench imports; the RTL and the netlists do not see it, so the same request reaches a macro in the RTL and
in the synthesized and routed netlists. Targets 0 to 7 are the weight banks, target 8 (``ROB_TARGET``) is
the ROB. A bench sets ``address[t]`` and ``mask[t]`` and then ``pending[t]``; the model inverts the stored
bits under the mask in the word at that address at its next clock edge, before that edge's own access, then
clears ``pending[t]`` and counts the request in ``taken[t]``. A bank's clock runs only in cycles that access
it, so a request waits for the bank's next access; a write to the same address at that edge replaces the
flipped word. The ROB takes a request at its read port's next edge and keeps the flip until the entry is
written again.

The request is exact only where no other access can come first. A bench therefore flips a bank word of a
ROW that waits for its epoch's first ACT (no lane reads it before that ACT), and an ROB entry while
``r_ready`` holds results back (the entry is written and not yet read). A bank request lands at the bank's
next access whatever its address, stays pending through a reset, and is taken in a scan shift too.

Activation used by a row
------------------------

A ROW uses the last ACT accepted before its header since the last reset. A ROW accepted after a reset and
before any ACT uses the first ACT accepted after it. For example, after a reset the stream R1 R2 A1 R3 A2 A3
R4 gives R1, R2 and R3 with A1, and R4 with A3.

The engine holds three activation slice registers, one for each value of an epoch that counts 0, 1, 2
and then 0 again, and every ROW carries the epoch current when its header is accepted. Reset sets the epoch
to 0 with no register loaded. An ACT is placed as follows:

* The first ACT after a reset loads the epoch 0 register and leaves the epoch at 0.
* Every later ACT advances the epoch at its first beat and loads the register of the new epoch. That first
  beat waits until no ROW of the new epoch is queued or still has an activation read to make, so a register
  is never overwritten while a row still reads it.

The choice depends only on whether an ACT has been accepted since the reset, not on when the previous
ACT's last beat was written. An ACT that follows the first one in the next cycle still advances the
epoch. With three registers, the ACT of token n+2 can load while the rows of tokens n and n+1 are still in
the lanes, so short tokens do not wait for the lanes to drain. A ROW
starts only when its epoch's register is loaded. So ROWs that arrive before the first ACT after a
reset wait for that ACT. The sender must send an ACT before the 65th ROW after a reset, because ROWs that
cannot start hold all 64 slots and the next ROW header would wait for good.

Configuration
-------------

The configuration state is the only state that software sets. It cannot be read back. It is seen only in
the result tag and in which lanes compute.

.. list-table::
   :header-rows: 1
   :widths: 16 18 20 46

   * - Field
     - CFG beat bits
     - Value after reset
     - Effect
   * - tag
     - 31:16
     - 0
     - ``r_data[63:48]`` of every ROW accepted after the CFG
   * - lane mask
     - ``LANES-1:0``
     - all lanes enabled
     - bit l set enables lane l. All bits zero enables all lanes.

A ROW counts as outstanding from the cycle in which the parser takes its header from the input stage (a
header held there behind a waiting CFG is not yet outstanding) until its result has entered the output
buffer. A result that has been read from the ROB memory but has not yet entered the output buffer is still
outstanding.

A CFG waits until no ROW is outstanding and the output buffer is empty, then applies in one cycle. No later
beat is taken into the engine until it has applied, so ``w_ready`` falls after at most one more beat. A CFG
therefore takes effect after every result of an earlier ROW has been transferred on the output port, and
before the next ROW header is parsed. The tag of a result is the tag of the last CFG accepted before its
ROW header since the last reset, or 0 if there is none. The receiver must drain the results ahead of a CFG,
since the input stream stops behind it until they have left.

After a reset, a sender that has sent ROWs but no ACT yet must send an ACT before the next CFG. Otherwise
the CFG waits for those ROWs, they wait for the ACT queued behind the CFG, and the stream stops for good.

The lane mask changes only which lanes compute. Results, their values, tags and order, are the same for
every mask. A lane that is masked off starts no row and never takes work from another lane. Because a CFG
applies only when nothing is outstanding, every queued row was dealt under the mask in force.

Where requests meet
-------------------

The result stream depends only on the input stream and the resets, never on ``r_ready`` timing, the lane
mask or the order in which requests were served below. Every place where two requests can meet on one
address or resource has a fixed outcome or a proof that they never meet:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests that meet
     - Outcome
   * - bank port (each of 8)
     - a weight-beat write and lane reads in one cycle
     - the write is served first. Otherwise one lane is granted, round-robin starting after the lane last
       granted at that bank, so a lane waits for at most ``LANES``-1 other lane grants there.
   * - bank address
     - the write of a slot's new row and reads of that slot
     - never meet. A slot is written only after its previous row's result has left the ROB, long after its
       last read, and a row is queued only once its last write has reached the SRAM or is ahead of every
       read in that bank's pipeline.
   * - lane queue head
     - the owner's pop and another lane's steal
     - never meet. The dispatcher serves one lane a cycle, round-robin over the enabled lanes that ask.
   * - row choice of an idle lane
     - an empty own queue
     - the lane takes the oldest unstarted row, at the head of the most loaded queue, lowest lane index on a
       tie. Only a row whose epoch register is loaded is taken.
   * - ROB write port
     - results of several lanes in one cycle
     - round-robin over the lanes whose holding register is full. The others hold their result.
   * - ROB entry
     - the read of the head entry and a write
     - never meet on one entry. The valid bit is set by the edge that writes the entry, and only a valid
       entry is read, so the read comes at least a cycle after the write.
   * - output buffer
     - ROB reads in flight and buffered results
     - a read is issued only against a free entry not promised to a read in flight, so no result is lost
       while ``r_ready`` is low.
   * - slots
     - a ROW header when 64 rows hold a slot
     - the header waits until the ROB releases a slot
   * - configuration state
     - a CFG and rows in flight
     - the CFG waits (see Configuration)
   * - slice registers
     - an ACT and rows of the register it would load
     - the ACT advances the epoch and waits (see Activation used by a row)
   * - both ports
     - reset and a transfer at edge E0
     - the input beat is discarded, the result counts as delivered (see Reset)
   * - input stage
     - a beat and the core clock gate closing or closed
     - the beat is kept and passed on once the gate is open (see Idle and wake-up)

Reset
-----

``rst_n`` is synchronous and active low. It is sampled at every rising edge, and one edge that samples it low
is a complete reset. Let E0 be the first edge that samples ``rst_n`` low and E1 the last of the consecutive
edges that do (E1 = E0 for a one-cycle pulse).

.. list-table::
   :header-rows: 1
   :widths: 26 12 20 42

   * - Cycles
     - ``w_ready``
     - ``r_valid``
     - ``r_data``
   * - after edges E0 to E1+11
     - 0
     - 0
     - not specified, and not checked
   * - after edge E1+12
     - 1
     - 0 until the first result
     - 0 until the first result

* A beat transferred at E0 is discarded. A result transferred at E0 counts as delivered.
* A ROW accepted before E0 gives no result unless its result was transferred at or before E0. The results
  delivered are therefore a prefix, in order, of the ROWs accepted before E0.
* ``w_ready`` is 0 from E0 on, even when the input side is idle, and rises at edge E1+12, not before. A beat
  offered in the cycle after E1+12 is transferred at edge E1+13 and handled normally, whatever its type.
* An edge that samples ``rst_n`` low before ``w_ready`` has risen starts the count again, so ``w_ready``
  rises 12 edges after the last such edge.
* A single low edge reaches every register, even when the engine was idle with every clock gate closed.

Reset clears:

* the tag (0) and the lane mask (all lanes),
* the epoch and the three slice registers' loaded flags,
* the packet parser, the input and output skid buffers and any CFG or ACT waiting,
* the slot counters, the row index table, the lane queues and the rows in the lanes,
* the ROB valid bits, release pointer and credit count, and ``r_data``.

Reset leaves the contents of the bank and ROB memories, the slice register data and the datapath registers
as they were. None of these is seen at the ports before it is written again.

After a reset the sender restarts at a packet boundary with a packet of any type. Rows that were dropped are
sent again if they are still wanted. There is one clock and one reset, so no part of the engine is reset
alone. Before the first reset the state is unknown, so the sender keeps ``w_valid`` low and the receiver
ignores ``r_valid`` until ``w_ready`` has risen after a reset.

Idle and wake-up
----------------

The engine is idle when the stream is quiet (``w_valid`` low, input skid buffer empty, no packet in
progress), no ROW is outstanding and the output buffer is empty. The core clock gate then closes. Idle is
not seen at the ports. ``w_ready`` stays 1, ``r_valid`` stays 0 and ``r_data`` holds its value.

A beat offered while the engine is idle is accepted and kept in the input skid buffer, which has a clock
gate of its own. The core clock gate opens within two cycles of ``w_valid`` rising. A beat leaves the skid
buffer only on an edge that the parser receives, so no beat is lost on wake-up or in the cycle in which the
gate closes. Every port event that follows a beat offered to an idle engine comes at most two cycles
later than it would in an engine that was not idle.

Scan
----

In functional operation ``scan_en`` is 0 and ``scan_in`` is not used. In the RTL ``scan_out`` is tied to 0.
Layout stitches 8 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``, and each chain ends on a flop that
reset clears, so ``scan_out`` is known after reset. While ``scan_en`` is 1 the bank and ROB memories are
neither read nor written, and every clock gate is open. Functional state is lost in a scan shift, so a reset
follows it. From the first cycle with ``scan_en`` at 1 until ``w_ready`` rises after the reset that follows,
the stream ports are not specified: the sender keeps ``w_valid`` low and the receiver ignores ``r_valid``.

Throughput
----------

The engine accepts at least one ROW per 12.0 cycles both in the token mix below and in a stream of tokens
of exactly 3 ROWs, at any number of enabled lanes from 6 to ``LANES``. Three bench runs measure it.
``workload`` (all ``LANES`` lanes) and ``sustained6`` (6 lanes enabled by a CFG mask) carry the token mix
below. ``tokens3`` (all ``LANES`` lanes) carries tokens of exactly 3 ROWs, with ``r_ready`` 1 in every
cycle, beats back to back, at least 1,000 ROWs, and random indices and data. In ``workload`` and
``sustained6``:

* the sender offers beats back to back,
* ``r_ready`` is 1 in 95% of the cycles, at random,
* at least 1,000 ROWs arrive in tokens, each an ACT followed by its ROWs at ascending random indices, with
  random weights and activations,
* a quarter of the tokens have 3 ROWs, a quarter ``LANES``\ +1 ROWs, and the rest a length drawn evenly from
  1 to 2 x ``LANES`` + 4 ROWs.

Let t\ :sub:`k` be the edge at which the k-th ROW header of the run is transferred and N the number of ROW
headers. Each of these three runs prints the following line, and no other run prints it::

   FIGURE cycles_per_row <(tN - t65) / (N - 65), two decimals>

Counting from the 65th header keeps the first 64 slots, which fill at the input pace, out of the figure.

Progress
--------

The engine must not stall for good while the sender and the receiver keep the rules above. Outside reset:

* while ROWs are outstanding, every ACT that they use has been accepted and every beat of them has been
  accepted, a result is transferred within 2,000 cycles, counted over the cycles in which ``r_ready`` is 1,
* ``w_ready`` is not 0 for more than 10,000 cycles in which ``w_valid`` and ``r_ready`` are both 1, while
  every ACT that the outstanding ROWs use has been accepted.

Both bounds are generous. The second is longer because an ACT or a CFG can wait for 64 rows to drain on
one enabled lane.

Progress bounds
~~~~~~~~~~~~~~~

The bench holds the engine to three tighter bounds as well. They follow from the read pipeline of the
plan, in which a row takes at least 32 word reads and the eight banks give at most eight words a cycle,
with about 20% to spare. Each holds outside reset, the first two while ``r_ready`` stays 1 from that edge
on and the third at any ``r_ready``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Bound
   * - one ROW sent while no other ROW is outstanding, after the ACT that it uses, and no further ROW
       header accepted until its result is transferred
     - its result is transferred at most 64 cycles after the edge that transfers its last beat
   * - the stream is quiet after an edge that transfers a beat, N ROWs are outstanding at that edge,
       every beat of them has been accepted and every ACT that they use has been accepted
     - the last of them is transferred at most :math:`80 + 40 \lceil N / L \rceil` cycles after that edge,
       where L is the number of enabled lanes, or 8 if more are enabled
   * - every ROW accepted since the last reset has had its result transferred
     - ``w_ready`` is 1 from the third cycle after the last of those transfers (or from the rise of
       ``w_ready`` at the end of a reset) until the next ROW header is transferred at the input port

The third bound means that an engine with nothing in flight takes ACT, CFG and reserved beats at one a
cycle, also when it wakes up from idle. A beat left in the input skid buffer when the core clock gate
closes would break this bound, because the next beat would fill the buffer.
