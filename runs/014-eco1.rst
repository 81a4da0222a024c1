Run 014: ECO 1, parity on the result stream
===========================================

ECO 1 makes ``r_data[46]`` the even parity of the other 63 bits of each
result word. It is made on the released 1.12 GHz layout (release 1.0,
``final.def`` sha256 ``00b2467b...``), which keeps its cells, places, pins and
clock tree. The RTL patch (``eco/eco1_rtl.patch``) changes one line of the
ROB, where a result arrives from the ROB memory:

::

   assign arrive_parity = ^{tag, read_entry};
   assign arrive_data = {tag, 1'b0, arrive_parity, read_entry};

The released netlist already holds the two flops that take bit 46, the skid
entry's and the output register's, because the synthesis keeps registers that
are constant from reset. Both are scanned and clocked. The ECO only gives
them new D logic, adds no flop and leaves the chains and the tree as they are.

The stage (``flow/eco1.tcl``, from ``make layout GRADE=gemv_eco1``) reads the
released routed database, removes the fill, reads the patched synthesis with
the released scan structure through the router's netlist update, places the
new cells with every released cell locked, routes again only the nets whose
pins changed, and fills. The layouts below were built at commit ``01a65d0``
with 8 threads, the released layout with its own 4.

First try: the released layout rebuilt from the patched RTL
-----------------------------------------------------------

The ECO's make call builds its start with a make call of the released grade.
That call inherited the patched RTL list from the environment, so it rebuilt
the "released" layout with the parity in it (``final.def`` ``5ebe9206...``),
and the update then had nothing to do:

::

   [INFO ECO-0020] Of 39695 inputs of registers, blocks and output ports 0 get another signal. 0 gates ...
   ECO 1: 0 cells added, 0 removed, 0 nets routed again

The released build now gets the released RTL list and thread count on its
command line, the stage fails when nothing is added, and the size goals
have lower bounds (design review rows 42 and 43). The released layout rebuilt
to ``00b2467b...`` again.

Second try: the patch where the update put it
---------------------------------------------

On the true released layout the update found exactly the two targets:

::

   [INFO ECO-0020] Of 39695 inputs of registers, blocks and output ports 2 get another signal. 45 gates
     of the new netlist come, 0 signals are mended by a few gates, 0 inputs of gates move. The solver
     proved 4581 nets equal and gave up on 0.
   [INFO ECO-0023] Of 53062 cells 3 go and 46 come; 0 pins of cells that stay change nets; 123 nets
     have other pins.
   ECO: inputs changed u_rob.r_data[46]$_DFFE_PP_/D, u_rob.skid_data[46]$_DFFE_PP_/D

It connected several gates to the sources of the tag's buffer trees in the
input stage, 110 um west, and placed them between their pins, from
x = 63 um on. Setup at SS missed by 639 ps (flow's extraction):

::

   -638.8   10  u_ingress.tag[9]$_DFFE_PP_/QN -> u_rob.r_data[46]$_DFFE_PP_/D
     154.6  727.1 ^ u_rob._1589_/Y (INVx1_ASAP7_75t_R)       slew 327.2
     296.1 1202.1 v u_rob._1334__eco14933/SN (FAx1_ASAP7_75t_R)

Third try: nearest copies and starting places
---------------------------------------------

Each input of a new cell now moves to the copy of its signal in the same
buffer tree whose driver lies nearest the two target flops (9 inputs moved),
and each new cell starts at the mean place of its pins. All 46 cells then
sat east of x = 134.8 um, and the miss fell to 80 ps. The path is the tag's
trunk across the die (it reaches the ROB at 605 ps) and then nine gates of
the synthesized tree, of which three full adders take 118 to 126 ps each:

::

   -79.6   10  u_ingress.tag[15]$_DFFE_PP_/QN -> u_rob.r_data[46]$_DFFE_PP_/D

Fourth try: the cone in LVT
---------------------------

The cone's 45 gates take the LVT twin of the cell that synthesis chose, with
no buffer and no sizing of a released cell. The flow's timing then met
everywhere:

::

   released SS   setup WNS    14.7 ps TNS       0.0 ps   hold WNS    24.6 ps TNS       0.0 ps
   9_eco1   SS   setup WNS    14.4 ps TNS       0.0 ps   hold WNS    24.5 ps TNS       0.0 ps
   9_eco1   FF   setup WNS   192.3 ps TNS       0.0 ps   hold WNS    10.6 ps TNS       0.0 ps
   ECO 1: 46 cells added, 3 removed, 124 nets routed again
   router violations 0, wiring faults 0

The patch
---------

========================  =====  ============================================
Cells added               Count  Role
========================  =====  ============================================
FAx1 (LVT)                18     three-input XOR at the sum output
XOR2x2, XNOR2x2 (LVT)     21     two-input XOR and XNOR
AO32x1, AO22x1, OAI22x1   6      tag pairs and the output register's mux
INVx1 (RVT)               1      a polarity the update adds
========================  =====  ============================================

Removed: ``u_rob._1244_`` (INVx1) and ``u_rob._1245_`` (AO32x1), which fed the
output register's bit 46 from the skid entry alone, and the tie cell that
held the skid entry's bit 46 at 0. The new cells lie between x = 134.8 and
162.1 um and y = 50.5 and 64.8 um, beside the ROB memory's read pins and the
two target flops (``doc/gemv_eco1_patch.png``, ``doc/gemv_eco1_patch_zoom.png``,
from ``make eco-picture GRADE=gemv_eco1``):

.. image:: ../doc/gemv_eco1_patch_zoom.png

Whole sign-off run
------------------

``signoff run signoff/gemv_eco1.toml --record`` on that layout, then
``make signoff-checks GRADE=gemv_eco1``:

::

   PASS  frozen       7 of 7 items passed, 242 s
           note: placement: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  slack        36 of 36 items passed, 420 s
   PASS  bench        15 of 15 items passed, 638 s
   PASS  rtl          7 of 7 items passed, 790 s
   PASS  gatesim      24 of 24 items passed, 1127 s
   PASS  drc          3 of 3 items passed, 1141 s
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  mutants      2 of 2 items passed, 1265 s
   PASS  goals        13 of 13 items passed, 0 s
   figures: ... cells_added=46 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=372 ...
   figures: ... power_mw=56.179 period_ns=0.893 setup_slack_ns=0.01284 hold_slack_ns=0.010464 ...
   SIGNOFF PASS gemv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   vt_mix PASS: SLVT 0.00% of 49524 standard cells, at most 25%
   scan_chains PASS: 8 chains hold all 9238 flops, 1154 to 1155 long
   scan_shift PASS: a random stream passed through all 8 chains (longest 1155 flops)
   xprop PASS: .../eco1/pnr/final.v: w_ready and r_valid known from the first reset edge, ...
   idle_power_ratio PASS: idle 1.29% of full load, at most 15%
   9 passed, 0 failed        (bad-input self-tests, each seen to fail)

``record`` wrote the ECO's first rows into ``runs/signoff.csv``. The frozen
table kept placement, pins, pin order, outline, clock tree and ports, with
only the three removed cells excepted. The router worked again on 372 nets
for the 124 whose pins changed, since it rips up neighbours in the windows it
opens.

Before and after
----------------

Sign-off figures of the released layout (run 011) and of the ECO's:

========================================  ==============  ==============
Item                                      Released        ECO 1
========================================  ==============  ==============
setup, ``func``, SS / TT / FF (ps)        +14.3 / +130.1  +12.8 / +130.6
                                          / +192.2        / +191.9
hold, ``func``, SS / TT / FF (ps)         +24.9 / +18.7   +24.8 / +18.7
                                          / +10.5         / +10.5
setup, ``shift``, SS (ps)                 +1,902.7        +1,901.5
``r_data[46]`` D, setup SS (ps)           +74.1 (flow)    +75.4
``skid_data[46]`` D, setup SS (ps)        no path (tie)   +158.8
``r_data[46]`` port, setup SS (ps)        +260.1 (flow)   +252.8
``r_data[46]`` D, hold FF (ps)            +36.3 (flow)    +41.4
cells (taps and fill aside)               49,481          49,524
cell area (um2)                           8,088.4         8,096.1
wire length (um)                          574,485         574,973
power, sustained workload (mW)            56.18           56.18
static IR drop, VDD                       0.89%           0.89%
clock arrival SS, skew, slew TT (ps)      299.4, 31.4,    299.4, 31.4,
                                          33.5            33.5
cycles per row (worst)                    9.94 (11.66)    9.94 (11.66)
scan chains                               8, 1,154-1,155  8, 1,154-1,155
========================================  ==============  ==============

The worst setup path is still ``rst_n`` into the core clock gate's enable.
Its cells are unchanged, and it lost 1.5 ps in sign-off's timing (0.3 ps in
the flow's), while the router laid 372 nets again around the patch; the cause
was not traced further. The figures marked "flow"
come from OpenSTA on the released DEF with the flow's SS or FF parasitics;
the released sign-off run reports only the worst paths. The ROB memory has a
typical-only model, so every path that starts at its read pins is an
estimate.

Equivalence
-----------

Sign-off's ``equiv`` proves the ECO's routed netlist equal to the patched
RTL's synthesis in full. Sign-off's ``rtl`` left 872 of 9,238 register next
states to its random runs, among them ``u_rob.r_data[46]`` and
``u_rob.skid_data[46]``. The project's own job (``make equivalence
GRADE=gemv_eco1``) on the ECO's routed netlist ended undecided, as on the
released routed netlist:

::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1301 s

Its self-test on the routed netlist passes (``self-test PASS: an inverted
r_valid is found (exit 1)``). The same job on the patched synthesized netlist
(``EQ_NETLIST=build/eco1/syn/gemv.v``) proved it equal to the patched RTL:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

With sign-off's ``equiv``, this closes the chain from the ECO's routed
netlist to the patched RTL by proof, including both changed registers.

Guards seen to fail
-------------------

Each guard of the ECO stage was run once on a bad input:

::

   target list without skid_data[46] (ECO_TARGETS=...):
   Error: eco1.tcl, 114 ECO: 1 released inputs outside ECO_TARGETS changed, such as u_rob.skid_data[46]$_DFFE_PP_/D

   synthesis netlist with u_rob.r_data[47] taken out (eco_netlist.py):
   eco_netlist FAIL: flops differ: 0 only in the synthesis (), 1 only in the released layout (u_rob.r_data[47]$_DFFE_PP_)

The check that the update added a cell was written after the first try,
which it would have stopped; it was not run again on a bad input.

Not run or open
---------------

* The project's own equivalence job on the ECO's routed netlist is undecided;
  the chain above stands in for it.
* The base is not a metal-only change: new cells sit in former fill sites,
  so the ECO changes base layers as well as metal.
* DRC ran on sign-off's draw of 51 of 252 windows, LVS is connectivity only,
  and the kit has no antenna rules, as for the release.
