Run 010: the four surviving mutants
===================================

Sign-off's mutant check passed with four survivors out of its default draw:
27 (whole design) and 11, 91 and 105 (control). We went through each one on
the RTL with the one change applied by hand to a copy of ``rtl/``, built with
the same simulator command line that sign-off's bench uses, and compared the
port traces (every transfer, its cycle and its data) against the unchanged
RTL. Mutant 91 turned out to change function, and the bench now catches it.
The other three stay, for the reasons below. The mutated copies, the sweeps
and the trace comparisons were scratch work and are not kept in the
repository; the bench change and the sign-off runs are.

Mutant 91: lane 0's gate closes on a lone operand
-------------------------------------------------

The mutant inverts ``operand_valid`` in lane 0's clock gate enable. While the
lane is idle this only keeps the gate open. In the one state in which the
operand register holds the last word of a row and every other term is low,
the gate closes instead, and the lane stops with that word in its operand
register. Its result then waits until the lane is given another row, or for
good when the stream has ended. The state needs the last word granted at
least two cycles after the word before it, with no next row in the lane.

The ``bursts`` run reached that state twice in its 400 bursts, but each time
a later row restarted the lane, and 11 results came out 3 to 6 cycles
late, within every bound. We added a second phase of 500 bursts to ``bursts``: a
reset, one row more than the lanes ahead of the first ACT, so that lane 0
reads a second row, then a random wait of 10 to 50 cycles and 6 or 7 rows
with random idle input cycles, written while that row is read. Each burst
ends the stream and must drain within the specification's drain bound. With
the mutant the phase fails in about 1.8% of bursts (90 of 5,000 over five
seeds); with seed 1 it fails at burst 40:

::

   BENCH FAIL test bursts seed 1 cycle 122392: second row on the first lane,
   burst 40: 8 results still outstanding 120 cycles after the last beat, bound 120

On the unchanged RTL the same phase drains within 58 cycles at most against
bounds of 120 and 160 (3,000 bursts). The ``bursts`` run grew from 0.42 s
to 1.17 s, and the twelve runs take 2.2 s together.

Mutant 27: serving order after lane 5
-------------------------------------

After lane 5 is served, the round-robin mask loses lanes 6 and 7, so the next
serve goes to the lowest eligible lane. This changes the order only in a serve
that follows a lane-5 serve while lane 6 or 7 and a lower lane are both
eligible. Such serves are frequent while rows wait for the first ACT after a
reset: the rows are queued but cannot start, every idle lane is eligible and
every serve finds nothing, so the rotation runs without a stop and the mutant
leaves lanes 6 and 7 out of it. When the ACT lands, the rotation stands at
another lane, a different lane takes the first startable row, and a later row
can queue behind it on a busy lane.

At the ports this moves result and ``w_ready`` cycles, never a value, tag or
the order. Apart from reset and the progress bounds, the specification leaves
these cycles free. We swept the cases that move them:

* ACT first, then 1 to 24 rows, over every mask that holds lane 5, lane 6 or
  7 and a lower lane: no difference at the ports in 2,232 cases.
* Rows ahead of the first ACT, the same masks: drain times differ by -11 to
  +11 cycles; the mutant is faster in about as many cases as it is slower.
  Its smallest margin to the drain bound is 59 cycles (56 for the RTL).
* The same with 0 to 12 idle cycles before the ACT, 4,160 cases: for every
  mask, row count and wait, the mutant's worst drain is no worse than the
  RTL's worst over those idle cycles. The mutant gives the RTL's figures with
  the phase moved. For mask ``6f``, 1 row ahead, 7 cycles of wait, the RTL
  gives 61 57 55 50 50 50 61 (period 6) and the mutant 57 55 50 50 61 (period
  5).

The rotation's phase at the ACT depends on the dispatcher's latency from ask
to take and on its counts' one-cycle lag, which neither the specification
nor the plan states. No bound derived from them can separate the two, so we
added no test for it.

Mutants 11 and 105: clock gates held open
-----------------------------------------

Mutant 11 ties lane 1's clock gate test enable high, and mutant 105 holds the
core gate's idle term low, so the core clock never stops. Both left every
port trace of the twelve bench runs unchanged, cycle for cycle. No bench test
can see them.

We ran the idle-power check on the placed netlist (``build/pnr/4_place.v``
with its DEF, parasitics estimated from placement, TT) with each change made
at gate level: the core gate's ``ENA`` tied high for 105, lane 1's gate
``SE`` tied high for 11.

::

   python3 -B scripts/idle_power.py --netlist NETLIST --def build/pnr/4_place.def \
       --out OUT --jobs 4

====================  ===============  ==============  ===========
Netlist               full load (mW)   idle (mW)       idle ratio
====================  ===============  ==============  ===========
placed, unchanged     12.8829          0.0812          0.63 %
mutant 105            12.8828          0.2375          1.84 %
====================  ===============  ==============  ===========

Mutant 105 triples idle power (clock 0.0036 to 0.0565 mW, sequential 0.0643
to 0.1676 mW), but the ratio stays far under the 15% limit, so the check
passes. Mutants 11 and 91 act below the core gate, which is closed in the
idle window, so they cannot raise idle power and were not run. The
four-state check passed on the RTL and on each of the three mutated copies
(no unknown control output after reset, 0 unknown cycles). The scan shift
check was not run on them: in shift ``scan_en`` holds every gate open, so a
gate enable or a test enable tied high changes nothing there.

Sign-off
--------

::

   signoff run signoff/gemv.toml -j 4 --only design,bench,mutants
   signoff run signoff/gemv.toml -j 4 --only coverage

======================  ============  ============
Item                    before        after
======================  ============  ============
mutants, whole design   28 of 30      28 of 30
mutants, control        18 of 20      19 of 20
lines / branches        100 / 100 %   100 / 100 %
bench runs, together    1.5 s         2.2 s
======================  ============  ============

Mutant 91 is caught by ``test=bursts,seed=1``. Mutants 11, 27 and 105
survive, and both bars pass.
