Run 019: ECO 2, first version (bit 47 kept out of the skid entry)
=================================================================

The first version of ECO 2 left the RTL's skid entry without bit 47: the output register's bit 47 toggled
with every word it loaded, and the parity of an arriving word took ``~(r_data[47] ^ skid_valid)``. On
revision B's netlist that was two input moves on the output register's ``AO32`` (``A2`` to ``~rob_rst``,
``A3`` to the flop's own ``QN``) and two spare gates of module 12 (an XOR forming
``r_data[47] ^ skid_valid`` and an XNOR adding it to the tag half of the parity tree).

::

   make build/eco2/pnr/final.gds GRADE=gemv_b_eco2 NUM_THREADS=4     (commit 25e48ba, RTL patch of 3e4f85a)
   signoff run signoff/gemv_b_eco2.toml --only frozen,goals,equiv,slack,structure -j 4

The stage routed the 10 changed nets in 14.5 s with 0 router violations, and no cell moved:

::

   ECO 2 on revision B: 0 cells added, removed, moved or resized; 9 pin moves, 2 spares used
   u_rob._1368_/Y     setup SS 163.2 -> 114.6 ps   (plan 111.0)
   port r_data[47]    setup SS 221.4 -> 186.2 ps   (plan 182.8)
   r_data[47] flop D  hold FF   32.7 ->  32.0 ps   (plan 31.5)
   router violations 0, wiring faults 0

Sign-off's ``frozen`` (6 of 6), ``structure`` and ``slack`` (36 of 36) passed, and ``goals`` counted 0 cells
added, removed, moved and resized and 10 nets routed again. ``equiv`` failed:

::

   ERROR equiv        5 of 6 items passed, 180 s
           error registers: 1 of 9334 registers' next states are undecided: u_rob.skid_data[47]

Cause: with bit 47 no longer read from the skid entry, synthesis of the patched RTL removes the unread
``skid_data[47]`` register even with every register kept by name, while the routed netlist keeps its flop
(no cell may be removed in metal). The check finds no partner for it and leaves it undecided, which fails.

Fix (run 020): the RTL carries the sequence bit with its word, as the specification states it. The arriving
result takes ``~(r_data[47] ^ skid_valid)`` as bit 47, so the skid entry holds it and synthesis keeps the
flop; on the netlist the kept flop's ``D`` moves from its tie cell to a spare XNOR, and a spare AO22 gives
the ``AO32`` the select between the skid entry and the arriving word. The layout of this run was replaced.
