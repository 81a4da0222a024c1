Run 030: the result skid entry never meets an arrival
=====================================================

Run 020 found that the bench never meets a result arriving at the ROB while its output skid entry is
full, so a change that drops the ``skid_valid`` term of the arriving sequence bit
(``arrive_sequence = ~(r_data[47] ^ skid_valid)``) would survive; it suggested that the credit count keeps
the entry free. We settled it for the parity-protected derivative: the state cannot be reached, so the
term is 0 at every arrival and the change that drops it is equivalent, not untested.

Argument
--------

``credit`` counts output entries that are free and not promised to a read. ``issue`` takes one, ``pop``
gives one back, and an issued read passes ``read_valid`` and ``arrive`` before it fills ``r_valid`` or,
behind a full ``r_valid``, the skid entry. Outside the output clear

.. code-block:: text

   credit + read_valid + arrive + r_valid + skid_valid == 2,   skid_valid implies r_valid

so at an arrival at most one unit is left for ``r_valid + skid_valid`` and the skid entry is empty. The
sampled ``rst_n`` (and ``rst_seen_n``) sets ``credit`` back to 2 a few edges before ``rob_rst`` clears the
reads in flight; the output clear lasts until ``rob_rst`` has acted, and ``gate_force`` keeps the core and
ROB clock gates open on those edges, so the count starts again clean.

Proof
-----

``make skid-proof GRADE=gemv_ras`` (``formal/skid.sby``, open tools: SymbiYosys with Yosys and Yices) runs
on the level's patched RTL with ``gemv_reset``, ``gemv_power`` and ``gemv_rob`` as logic and every other
unit, and the ROB memory, cut to free outputs, which is sound for a safety property. ``scan_en`` is held
at 0 (mode ``func``); every other input, ``rst_n`` too, is free at every solver step. The clock gates are
the level's own cell model (``tb/asap7_icg_model.sv``), so a flop behind a closed gate holds. A checker
bound into the ROB (``formal/gemv_rob_skid_check.sv``) asserts, from the first edge that samples
``rst_n`` low, that no arrival meets a full skid entry, that the skid entry is only full behind a full
output register, and the count above outside the output clear. The ROB's own two assertions hold only
after a reset and are removed from the model; the checker carries the stronger form.

.. code-block:: text

   [skid_proof] summary: successful proof by k-induction.
   [skid_proof] DONE (PASS, rc=0)
   [skid_reach] reached cover ... rob_gate_closed step 27, reset_with_read_in_flight step 29,
     credit_spent step 31, arrive_behind_output step 33, output_full step 35
   [skid_reach] DONE (PASS, rc=0)

k-induction at depth 40, about 2 s; the cover task (depth 60, about 4 s) shows that the states the
argument rests on are reached: a full output buffer, an arrival behind a full output register, all credit
spent, a reset with a read in flight and the ROB gate closed. ``make skid-proof-selftest`` plants a credit
reset to 3 and passes only when the proof fails with a trace of an arrival at a full skid entry:

.. code-block:: text

   failed assertion ...credit_balance ... step 23
   failed assertion ...skid_free ... step 35
   [skid_proof] DONE (FAIL, rc=2)
   skid-proof-selftest: PASS, the proof fails on the planted credit

Other changes tried by hand and not kept: ``issue`` without the credit gate fails, and so do the core gate
without ``gate_force`` and a cut power unit (a free core clock); the ROB gate without ``gate_force``
still passes, since the property does not need that term.

Bench
-----

The derivative's ROB asserts the same property (``eco/ras_rtl.patch``: ``assert (!(arrive &&
skid_valid))``), so every bench run of this level checks it; synthesis ignores assertions and the netlist
was unchanged (same sha256). The level's bench passed 15 of 15 with it (``signoff run --only
lock,design,bench``), and with the condition forced true every run failed with "result arrived at a full
skid entry". A check in the testbench through ``dut.u_rob`` was tried first and passed the bench, but
sign-off's ``design`` check refuses a bench that reaches inside the design, so it was not kept.

Left open
---------

The proof is on the RTL without delays, for this level only; the released levels' benches are unchanged.
Glitches on the gated clocks are left to timing sign-off.
