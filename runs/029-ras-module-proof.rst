Run 029: parity-protected derivative proved module by module
============================================================

The parity-protected derivative's own proof against the low-power revision ended undecided five times
as one flat proof of a proof copy (run 027, rows 027 and 027d). We found why, and proved the same claim
unit by unit instead. ``make module-proof GRADE=gemv_ras`` (commit ``4353e09``, whose ROB also holds the
skid assertion of run 030) decided every unit equivalent in about 35 s of wall time (2 units at a time,
4 threads each), and its self-test found both planted faults. The first run, at commit ``d865e8b``
before the assertion, gave the same verdicts. ``make signoff GRADE=gemv_ras`` runs it, with its self-test, in place of the flat proof.

Why the flat proof did not pair
-------------------------------

The flat proof compares the low-power revision's word-level reference with the derivative's proof copy
netlist, guided by the stage netlists that synthesis of the proof copy writes. Both references name each
register cell by a number, and the stage netlists keep the numbers of the reference they were made
from, which is the derivative's own. The parity logic adds cells, so the numbers of unchanged registers
shift by 202 between the two references. In the earlier level's reference cell ``_8590_`` is the
ingress unit's ``in_packet`` flop, in the derivative's it is ``_8792_``, and in the stage netlists given
to the proof ``_8590_`` is a slice register:

.. code-block:: text

   low-power revision, reference:    ) _8590_ ( .CLK(clk_core), .D(_3749_), .Q(\u_ingress.in_packet ) );
   derivative proof copy, reference: ) _8792_ ( .CLK(clk_core), .D(_3846_), .Q(\u_ingress.in_packet ) );
   derivative proof copy, stages:    \$dffe ... _8590_ (.CLK(_10_[30]), ..., .Q(\u_slice/slice [2745]));

The hints therefore paired registers of unchanged modules with the wrong partners. The diagnosis of the
fifth run names exactly these points (``_8590_`` against ``u_ingress.in_packet``, ``_8592_`` against
``u_ingress.beat``) and 4,256 registers without a partner; the lines are in ``tools/README.rst``
(Module-by-module proof). Flattening and hierarchy are not the cause: both sides are flat, and the
register names of the netlist match the references' output nets.

Method
------

``scripts/module_proof.py`` and ``proof/`` hold the method; ``tools/README.rst`` says which tool runs
each step.

* Text. The two levels' patched RTL is compared module by module. Eight modules are identical in text
  (``gemv_arbiter``, ``gemv_clock_gate``, ``gemv_dispatch``, ``gemv_ingress``, ``gemv_isolate``,
  ``gemv_power``, ``gemv_reset``, ``gemv_slice``). The package only adds ``STORED_BITS``, which none of
  them reads. The check fails if an untouched module differs, if a changed module has no unit in
  ``proof/units.txt``, or if a line of the earlier package changes.
* Units. Each of the seven changed modules (``gemv_xbar``, ``gemv_bank_sram``, ``gemv_bank`` for each
  ``BANK_INDEX`` 0 to 7, ``gemv_lane`` for each ``LANE_INDEX`` 0 to 7, ``gemv_rob_sram``, ``gemv_rob``
  and the top ``gemv``) is proved against its low-power counterpart on the low-power ports. A wrapper
  (``proof/candidate``) shows the derivative's unit through those ports and gives its new inputs (the
  parity bits, the lanes' poison into the ROB, the ROB memory's poison bit) as free inputs; the
  low-power unit's wrapper (``proof/golden``) takes the same inputs and leaves them unread. A changed
  module inside a unit is kept as logic (the bank memory wrapper inside the bank, the ROB memory
  wrapper inside the ROB, and all changed units inside the top). In the top the untouched units
  ``gemv_ingress`` (with ``gemv_isolate``), ``gemv_dispatch``, ``gemv_slice`` and the eight
  ``gemv_arbiter`` are boxes compared at their pins; the reset and power units and the clock gate
  wrapper, one kit cell, stay as logic on both sides.
* Proof copy. The derivative's RTL is copied with three edits, each required to match once: the bank
  macro is the earlier level's 256x32, written and read on bits 31:0 of the stored word; the ROB entry's
  bits 47:46 (poison and parity) are written as 0, as the earlier level writes them; the poison of an
  arriving row (``arrive_poison``, the stored flag or the ROB read check) is tied to 0, no error.
* Two jobs a unit. The earlier level's reference against the proof copy's synthesis (``against``), and
  the proof copy's own reference against the same netlist with its stage hints (``own``). Units with
  registers run in the two-way mode after 24 cycles of their reset (``bank_rst``, ``lane_rst``, the ROB's
  three resets together, ``rst_n`` for the top), the others register by register. Together the two jobs
  give the proof copy's RTL equal to the earlier level's RTL, with synthesis out of the claim.

Results
-------

.. code-block:: text

   untouched modules, identical in text (8): gemv_arbiter, gemv_clock_gate, gemv_dispatch, gemv_ingress,
     gemv_isolate, gemv_power, gemv_reset, gemv_slice
   changed modules, proved by unit (7): gemv, gemv_bank, gemv_bank_sram, gemv_lane, gemv_rob,
     gemv_rob_sram, gemv_xbar
   gemv_xbar_proof            against EQUIVALENT own EQUIVALENT     1.9 s
   gemv_bank_sram_proof       against EQUIVALENT own EQUIVALENT     1.6 s
   gemv_bank_proof_0 .. _7    against EQUIVALENT own EQUIVALENT     1.5-1.7 s each
   gemv_lane_proof_0 .. _7    against EQUIVALENT own EQUIVALENT     3.3-3.6 s each
   gemv_rob_sram_proof        against EQUIVALENT own EQUIVALENT     1.4 s
   gemv_rob_proof             against EQUIVALENT own EQUIVALENT     1.7 s
   gemv                       against EQUIVALENT own EQUIVALENT    10.8 s
   module proof PASS: 21 units

The top's ``against`` job compared 74 outputs and 1,458 pins of 20 boxes (the 11 untouched units and the
9 macros).

Self-test (``make module-proof-selftest``): a copy whose ``gemv_reset`` gains a comment in one line fails
the text check (``FAIL module gemv_reset changed and has no unit``), and a proof copy whose lane passes
``operand_last`` where it passes ``operand_first`` is found different (``gemv_lane_proof_0 on the planted
copy: against DIFFERENT, own EQUIVALENT``). Both runs took under 45 s together.

Trials
------

On the lane alone, the register-by-register job (``registers: paired``) stayed undecided even against
the lane's own synthesis: the reference keeps two unread bits of the epoch pipeline that synthesis drops,
and the job then leaves the lane's ``ask`` output open. The one-way mode after the lane's reset proved it
in under a second, and so did the two-way mode that the units use. A netlist-against-netlist job (the
two levels' lane synthesized alike) also passed; it was not kept, since the two jobs above cover the
RTL.

What it proves and leaves out
-----------------------------

It proves that the derivative's RTL, with the arriving row's poison tied to no error, behaves as the
low-power revision's RTL on every port of the top after 24 cycles of reset, whatever values the new
parity inputs of its units carry. It leaves out:

* The SRAM models, which differ in width: the proof copy stores and reads only bits 31:0 of a weight word
  and writes the ROB entry's bits 47:46 as 0, so a fault in how the parity bits are stored or read is not
  part of this proof.
* The new outputs (``hold_poison``, the bank's and crossbar's bits 33:32, the ROB memory's read check)
  are not compared, and false poison is tied away; the parity function is checked by the bench's fault
  phase and sign-off's ``faults`` (70 planted changes).
* The routed netlist is not part of it: sign-off's ``equiv`` and ``rtl`` prove the routed netlist equal
  to this level's synthesis and RTL.
* Scan and the test enables are left free, as ports; the boxes' insides are covered by their identical
  text only.

``signoff/pending`` stays empty: the proof is decided, and ``make signoff GRADE=gemv_ras`` exits 0 when
its other checks pass (release 1.7.1, run 031).
