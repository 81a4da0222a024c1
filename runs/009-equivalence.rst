Run 009: equivalence of the flow's netlists to the RTL
======================================================

Every equivalence job on the frozen RTL (commit ``3120cda``) had ended
undecided, so ``make ci`` left the proof out. These runs looked for the cause
instead of varying the search. All ran on the synthesized netlist
(``build/syn/gemv.v``) unless stated, 4 threads, on the layout of commit
``1c8ec4e`` rebuilt from the committed files (final DEF identical to run 007).

Register pairing
----------------

With ``registers: paired`` the job stopped after 100 s on pairing, not on
the search:

::

   diagnosis: points that differ, with registers paired by name or behaviour (54):
     u_rob.u_rob_mem.u_macro.wdata_in[45], ... and 50 more
   diagnosis: registers without partner (none found): golden _8398_[0], golden _8399_[0],
     golden _8400_[0], golden _8401_[0] and 252 more
   diagnosis: 19189 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): unmatched-registers

19,189 of the 19,241 register bits of both sides had no partner, so pairing
failed as a whole rather than for a group. The 256 golden registers listed
are simply the first ones in the reference: all of ``u_reset``, the power
unit's ``core_enable`` and the input stage's registers (``w_ready``,
``header_row``, ``beat_data``, ``tag``, ``held_data`` and the rest). The
register record shows every one of them kept under its RTL name, on a QN pin.

Two causes were tried and ruled out:

* Polarity. Every flop is a DFFHQN, read through QN. A small test block
  paired only with ``polarity: either`` and ``controls: plain``, but the whole
  design with both keys gave the same 19,189 unpaired bits after 684 s.
* Names. The reference names its flip-flop cells by number (``_8398_``). With
  each renamed after its output (``u_reset.rst_seen_n``) the report named the
  registers, but 19,191 bits still had no partner (749 s).

Small test blocks with the project's synthesis settings (instantiated and
inferred clock gates, a register file macro, kept hierarchy, equal registers)
all paired and proved in seconds, so the cause lay in the design itself.

Unit by unit
------------

Each unit was then synthesized alone with the flow's settings and proved
against its own RTL with registers paired. This was a diagnosis run from a
scratch script, not kept in the repository.

================  ==========================  =======
Unit              Verdict                     Time
================  ==========================  =======
gemv_reset        equivalent                  1 s
gemv_power        equivalent                  1 s
gemv_arbiter      equivalent                  0 s
gemv_lane         equivalent                  4 s
gemv_bank         equivalent                  1 s
gemv_ingress      equivalent                  1 s
gemv_rob          equivalent                  seconds
gemv_dispatch     undecided, golden-x         124 s
gemv_slice        undecided, golden-x         71 s
================  ==========================  =======

::

   gemv_dispatch: Verdict: INCONCLUSIVE (exit 2): golden-x a difference at act_allowed
     rests on an open bit of the golden
   gemv_slice:    Verdict: INCONCLUSIVE (exit 2): golden-x a difference at _209_[0]:data
     rests on an open bit of the golden

Cause and fix
-------------

The reference's findings already named it:

::

   x Index in gemv
   warning rtl/gemv_dispatch.sv:116: this read of loaded can pass the end of [2:0]
   warning rtl/gemv_dispatch.sv:116: this read of epoch_rows can pass the end of [2:0]
   warning rtl/gemv_dispatch.sv:122: this read of epoch_done can pass the end of [2:0]
   warning rtl/gemv_slice.sv:47: this read of slice can pass the end of [2:0]

The epoch index has two bits and the epoch arrays three entries, so index 3
reads an x in the RTL, which synthesis fills with any value. The job took x
in the reference as free (``golden_x: free``), under which the netlist must
match every value the x could take, and that can't hold. With
``golden_x: dont_care`` both units proved in 3 and 10 s (the key needs free
registers, so these ran in ``mode: replace``), and then the whole design:

=====================================  ===================  ======
Netlist                                Verdict              Time
=====================================  ===================  ======
synthesized                            equivalent (exit 0)  32 s
placed (``4_place.v``)                 equivalent (exit 0)  43 s
placed, ``r_valid`` buffer inverted    not equivalent (1)   2 min
=====================================  ===================  ======

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
   the run starts from a reset, 24 ticks of clk: rst_n=0; the golden powers up in whatever
   state serves; golden_x: dont_care (an x in the golden may be any value); ...
   clock_gates: as_enables ...; boxes, compared at their pins alone: 9

The job in ``tools/equivalence.sh`` now carries ``golden_x: dont_care``, and
``make ci`` runs the proof of the placed netlist and its self-test.

Open-tool cross-check
---------------------

While the cause was sought, a stand-in was also built with open tools
(Yosys with read_slang and Liberty cell functions, ABC's ``iprove``): both
sides with clock gates read as enables, flops cut and paired by the register
record, and each unit's next states, outputs and macro pins proved for every
state. On the placed netlist it passed in 184 s, 31 of 31 partitions, 9,238
of 9,255 register bits paired (the other 17 are unused bits that synthesis
drops). Its exact proof, with x read as 0, failed at 396 points only, in
``u_slice.lane_act``, ``u_dispatch`` and ``u_ingress``, and the
counterexample examined had the epoch index at 3. Once the project's own job
passed, the stand-in was not kept, so this result can't be rebuilt from the
repository.

What the pass leaves out
------------------------

* Index 3 is never taken after reset by our reasoning: ``epoch`` resets to 0
  and wraps after 2, and the lane and slot copies load from it under their
  valid bits. This is not proved here. If the index could reach 3 in a
  reachable state, the don't-care reading would hide a difference there.
* Clock gates are read as enables, so their glitch freedom is left to timing
  sign-off. The pass assumes the 24-cycle reset and ``scan_en`` at 0.
* Registers were proved free, not paired. Why pairing fails on the whole
  design while every unit pairs stays unexplained.
* The job as first written with the full 7,200 s budget was stopped at
  3,480 s once the cause was found.
* The same job on the routed netlist (``final.v``) ended undecided: 15,205
  registers without a partner, the search's share spent after 1,277 s of a
  1,800 s budget and after 2,361 s of 3,600 s. The proof therefore stands on
  the placed netlist, and sign-off's ``equiv`` proves the routed netlist
  equal to the synthesized one in full.
