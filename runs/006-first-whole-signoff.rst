Run 006: first whole sign-off, two slice registers at 10 lanes
==============================================================

Run 005's layout was taken through the whole sign-off command in both modes
at SS, TT and FF, after two faults found by the project's own checks had been
fixed in the flow and the RTL:

* The scan shift simulation found that the register-level clock gates that
  synthesis infers had their test enable tied low, so the registers behind
  them held still in shift. The scan swap now connects SE of every clock gate
  to ``scan_en``.
* The gate-level simulation from a random start found ``r_valid`` stuck high
  through reset when the core gate's enable flop powered up low. A low
  ``rst_n`` now opens the core gate directly (run 005).

Every check passed except ``record``, which needs a run with ``--record``.
The main figures:

=====================================  ==========================
Item                                   run 006
=====================================  ==========================
setup slack, func, SS / FF             +38.1 / +204.6 ps
hold slack, FF / SS (func and shift)   +11.0 / +29.7 ps
setup slack, shift, SS                 +2,175 ps
cells, routed (taps and fill aside)    50,792
utilisation, routed                    51.6 %
static IR drop                         0.87 % (6.1 mV)
power, sustained workload              54.9 mW
clock latency SS / skew                285 ps / 30 ps
router violations / DRC                0 / 0 (51 of 252 windows)
bench cycles per row                   10.15
=====================================  ==========================

The design review of the changed plan that followed showed that a stream of
3-row tokens runs at about 13.5 cycles a row with two slice registers, above
the requirement's 12 (design review, case 22). No such run was in the bench,
so the figure above holds only for the random token mix. Run 007 follows.
