Run 007: three slice registers, LANES from routed counts
========================================================

The design review of run 006's plan showed that a stream of tokens of exactly
3 rows runs slower than the requirement allows with two slice registers. The
bench's new ``tokens3`` run measured it on the two-register RTL:

::

   FIGURE cycles_per_row 14.00
   BENCH FAIL test tokens3 seed 1: 14.00 cycles a row, at most 12.0

The ACT of token n+2 waits until the last row of token n has made its last
activation read, about 56 cycles after that row arrived, and a 3-row token is
only 35 beats. A third register lets the ACT wait for the token three back
instead, which has finished by then, and the same run gives 11.66 cycles a
row, the stream's own limit of 35 / 3.

The third register and the wider per-lane word select cost cells, so the
choice of ``LANES`` was made again, this time on routed counts from the same
flow at each value:

=====================================  ===========  ===========  ===========
Item                                   two, 10      three, 8     three, 9
=====================================  ===========  ===========  ===========
placed cells (taps aside)              43,304       42,361       46,346
routed cells (taps and fill aside)     50,792       49,481       55,297
core at 46% (um)                       167.8x129.1  168.2x129.3  173.1x133.1
routed setup WNS, SS (flow)            +34.1 ps     +14.7 ps     +6.4 ps
routed hold WNS, FF (flow)             +11.0 ps     +10.6 ps     -0.5 ps
``tokens3`` cycles a row               14.00        11.66        not run
=====================================  ===========  ===========  ===========

A placement at three registers and 10 lanes gave 50,459 placed cells, so it
was not routed. ``LANES`` is 8, the planned value and the one nearest 48,000
cells. The first column is commit ``e6b2371`` rebuilt, the others were made
from the working tree that became commit ``3120cda``, and the chosen layout
was built again from the committed files with an identical DEF.

The worst setup path at SS is the raw ``rst_n`` into the core clock gate's
enable. The launch counts from the port registers' mean clock arrival and
the gate sits at the root, so 251 ps of the period go to the clock:

::

   320.9  320.9   clock network delay (propagated)
   446.5  767.4 v input external delay
                846.8   data arrival time
    49.2  942.2   clock network delay (propagated)
   -53.7  861.5   library setup time
          14.7   slack (MET)

Against the rebuilt run 006 layout its slack fell from +34.1 to +14.7 ps:
the reference arrival rose by 9.1 ps (311.8 to 320.9 ps), the pin-to-gate
path by 8.2 ps and the gate's setup by 2.4 ps. It is met, and the README
lists it as the tightest path.

Sign-off
--------

The layout of commit ``30b8bc6`` went through the whole sign-off run with
``--record``, which wrote ``runs/signoff.csv``, and through ``make
signoff-checks``. That run passed every check but ``record``, which asked for
the pending row ``gemv:record`` to be removed, since nothing failed under it.
With the row removed, the layout was rebuilt from the committed files (the
same ``final.def``, sha256 ``00b2467b...``) and the whole run
``signoff run signoff/gemv.toml -j 6`` ended as follows (excerpt of its log):

::

   PASS  lvs          7 of 7 items passed, 181 s
   PASS  slack        36 of 36 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 399 s
   PASS  bench        15 of 15 items passed, 559 s
   PASS  gatesim      24 of 24 items passed, 843 s
   PASS  drc          3 of 3 items passed, 889 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  mutants      2 of 2 items passed, 996 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   slack setup/func/SS   0.014315 ns, rst_n to u_power.u_gate_core.u_icg/ENA
   slack hold/func/FF    0.010466 ns, gen_lane[1].u_lane.operand_act[14]$_DFFE_PP_/QN
                                      to u_slice.slice[2173]$_DFFE_PP_/SI
   slack setup/shift/SS  1.9027 ns, scan_en to u_ingress.held_data[250]$_DFFE_PP_/SE
   ir drop/VDD           0.88514 % (at most 3), 6.2 mV at u_rob.u_rob_mem.u_macro
   lvs opens             0 of 51081 nets open

The DRC deck ran its 258 rules on 51 of the die's 252 windows (sign-off's
default draw), with 0 violations; 47,995 markers in 12 rules that stock
blocks also break are not judged by sign-off, and the two SRAM macros are
black boxes taken as their LEF pins. LVS compares connectivity only, since the kit has no device
extraction for ASAP7. Not applicable: ``frozen`` (nothing frozen),
``antenna`` (the kit has no antenna rules), ``rebuilt``, ``levels`` and
``faults`` (nothing listed for them).

=====================================  ==========================
Item                                   run 007
=====================================  ==========================
setup slack, func, SS / TT / FF        +14.3 / +130.1 / +192.2 ps
hold slack, FF / SS (func and shift)   +10.5 / +24.9 ps
setup slack, shift, SS                 +1,902.7 ps
clock latency SS / skew / slew         299.5 ps / 31.4 ps / 33.5 ps
port skew                              19.7 ps
cells, routed (taps and fill aside)    49,481
utilisation, floorplan / routed        46.0 % / 51.7 %
static IR drop                         0.89 % (6.2 mV)
power, sustained workload              56.2 mW (38.6 mW macros)
idle power ratio, TT                   1.29 %
Vt mix                                 0 % SLVT, 40.6 % LVT
scan chains                            8, 1,154 to 1,155 flops
bench cycles per row, worst run        11.66 (``tokens3``)
=====================================  ==========================
