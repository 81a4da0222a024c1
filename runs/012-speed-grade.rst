Run 012: the 1.2 GHz grade
==========================

``gemv_fast`` is the released RTL (frozen at ``3120cda``) closed at 833 ps in
the released outline and pins. We first timed the released layout at the new
period with OpenSTA, from its routed DEF and the flow's SS parasitics, and the
functional constraints read with ``CLOCK_PERIOD=833``:

::

   worst slack max -41.7
   tns max -1539.8

The worst port path is the raw ``rst_n`` into the core clock gate's enable.
Its budget counts from the mean clock arrival, 327.8 ps down the tree, while
the gate sees its clock at the root:

::

   416.5  744.3 v input external delay
     7.5  823.7 ^ u_power.u_gate_core.u_icg/ENA (ICGx5_ASAP7_75t_L)
    23.8  882.1 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
   -27.0  855.2   clock uncertainty
   -53.7  801.5   library setup time
         -22.2   slack (VIOLATED)

The same script gives +7.8 ps for this path at 893 ps (sign-off: +14.3 ps,
run 011). It reads the constraints before the parasitics, so its reference
register for the mean arrival differs a little from sign-off's, and the
figures of this record compare layouts, not against sign-off. The loss of
30 ps is the budget's 30 ps shift of the launch against the period's 60 ps
shift of the capture.

The grade's settings (``flow/settings_fast.tcl``) build the clock tree of
SLVT buffers and let timing repair swap logic and buffers to SLVT, with flops
and clock gates kept LVT. Synthesis runs on LVT and RVT at 833 ps. Nothing
else in the stage scripts changes.

First layout: pins placed afresh
--------------------------------

``make layout GRADE=gemv_fast`` routed with no router violation and met the
flow's timing at every stage (setup +24.8 ps at SS routed, hold +11.8 ps at
FF, no ECO), and the whole sign-off run passed every check but ``record``,
which had no row for the grade yet:

::

   PASS  slack        36 of 36 items passed, 744 s
   PASS  ir           2 of 2 items passed, 961 s
   PASS  mutants      2 of 2 items passed, 1492 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=60.255 period_ns=0.833 setup_slack_ns=0.026135 hold_slack_ns=0.011899 ...
   SIGNOFF FAIL gemv_fast (not signed off): 28 passed; failed: record; ...

The abstract did not match the released one:

::

   compare_lef FAIL: 214 differences outside the obstructions

``place_pins`` orders the pins in their regions by the netlist's
connections, and the grade's netlist differs, so 214 of 219 pins moved
along their edges. The hub's east edge, which the floorplan sizes from the
hub's cell area, also moved by one site (106.218 to 106.272 um), since the
grade's netlist is 0.5% larger.

Second layout: the released pins and hub edge
---------------------------------------------

``make pin-places`` now writes the released floorplan's pin shapes to
``flow/pins_gemv.tcl``, which the grade's floorplan places as they are, and
the grade freezes the hub edge at the released 106.218 um. The floorplan DEF
then has the released PINS and REGIONS sections and macro places, and the
abstracts compare equal but for their obstructions:

::

   macro gemv, size 172.476 BY 133.65; 219 pins compared
   compare_lef PASS: outline and pins equal; obstructions differ on 12 of 15 layers

The check was seen to fail on a copy of the released LEF with ``clk`` moved
by 1 um (``DIFFERS pin clk differs``). ``make pin-places-check``, which
``make ci`` runs, writes the list again from the released floorplan and
compares it with the committed one; with ``clk`` moved by 10 nm in the
committed list it fails (``pin-places-check FAIL``).

The layout was built twice, in two folders, with the same ``final.def``
(sha256 ``8bbafb87...``). Flow timing by stage, SS setup and FF hold:

=============  ===========  ==========  =============
Stage          Setup (ps)   Hold (ps)   SLVT share
=============  ===========  ==========  =============
placement      +17.7        -           4.52%
clock tree     +27.9        +15.0       6.60%
global route   +20.0        +15.0       7.57%
route          +19.4        +13.4       7.57%
=============  ===========  ==========  =============

The whole sign-off run with ``--record`` (26 minutes, ``-j 4``):

::

   PASS  equiv        6 of 6 items passed, 229 s
   PASS  slack        36 of 36 items passed, 599 s
   PASS  bench        15 of 15 items passed, 832 s
   PASS  ir           2 of 2 items passed, 1336 s
   PASS  gatesim      24 of 24 items passed, 1411 s
   PASS  drc          3 of 3 items passed, 1437 s
   PASS  mutants      2 of 2 items passed, 1579 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=60.111 period_ns=0.833 setup_slack_ns=0.029421 hold_slack_ns=0.012636 ...
   SIGNOFF PASS gemv_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   ir drop/VDD     0.95086 % (at most 3), 6.66 mV at u_rob.u_rob_mem.u_macro
   ir drop/VSS     0.93314 % (at most 3), 6.53 mV at gen_bank[1].u_bank.u_sram.u_macro
   port_skew/func/SS/clk   0.016775 ns (at most 0.04165), mean 0.2602; 0 of 351 port registers over
   mutants all     28 of 30 caught;  control  19 of 20 caught

Before and after
----------------

=====================================  ===============  ===============
At 833 ps, SS                          released layout  grade, run 012
=====================================  ===============  ===============
setup WNS (flow parasitics)            -41.7 ps         +24.8 ps
setup WNS (sign-off)                   not run          +29.4 ps
``rst_n`` to the core gate enable      -22.2 ps         +43.4 ps
mean clock arrival at the registers    327.8 ps         282.2 ps
``rst_n`` port to the gate's ENA       79.4 ps          59.3 ps
hold WNS, FF (sign-off)                -                +12.6 ps
SLVT share                             0%               7.57%
=====================================  ===============  ===============

The ``rst_n`` rows come from the same OpenSTA script on both layouts. The
SLVT tree takes 45.6 ps off the mean arrival, which is the lead of the root
gate over the reference of the budget, and repair put the path's port buffer
and gate on SLVT. The worst setup paths of the grade at sign-off are a lane's
multiplier (``operand_act`` to ``product``, +29.4 ps) and ``r_ready`` into
the ROB's output register and credit count (+33.7 ps). The worst hold paths
(+12.6 to +13.2 ps at FF) run between lanes, slices and dispatcher entries.

Own checks
----------

``make signoff-checks GRADE=gemv_fast`` on the routed layout:

::

   vt_mix PASS: SLVT 7.57% of 49411 standard cells, at most 25%
   scan_chains PASS: 8 chains hold all 9238 flops, 1153 to 1156 long
   scan_shift PASS: a random stream passed through all 8 chains (longest 1156 flops)
   xprop PASS: .../final.v: w_ready and r_valid known from the first reset edge, ...
   idle_power_ratio PASS: idle 1.75% of full load, at most 15%
   9 passed, 0 failed        (bad-input self-tests, each seen to fail)

``make check-layout GRADE=gemv_fast`` passed 53 of 53 items on the placed
DEF, and ``make equivalence GRADE=gemv_fast`` proved the placed netlist equal
to the RTL with the released job (EQUIVALENT, exit 0). The job had first
stopped at once because it read only the synthesis libraries, which lack the
SLVT cells of repair; it now reads the layout libraries.

The scan check had failed on the first layout: repair had put two inverters
in series on the ``scan_en`` tree, and the check followed buffers alone. It
now follows inverter pairs and still fails where the count is odd (seen on a
copy with one inverter made a buffer: 30 flops reported).

Not run
-------

* The equivalence job on the grade's routed netlist was not run; it had
  ended undecided on the released grade's (run 011).
* SRAM timing, power and IR rest on typical-only models and are estimates.
