Run 011: release 1.0
====================

Release 1.0 is commit ``9e548a1``. It changes nothing in the RTL, the
constraints or the layout scripts since run 007. Since then the locked
limits carry the die-area goal, the equivalence job reads x in the RTL as
don't care (run 009), the bench catches mutant 91 (run 010), and the
hand-off adds an SDC for each mode and the scan chain order.

We cloned the commit into an empty folder beside the lock, with ``build/``
a link to an empty folder, and ran:

::

   make signoff NUM_THREADS=4 SIGNOFF_JOBS=6
   signoff run signoff/gemv.toml --release -j 6 --out build/signoff/release

The layout came out the same as run 007 (``final.def`` sha256
``00b2467b...``). The hand-off views matched those built earlier in the
working folder, but for the GDS, whose only differing bytes are the date
fields of its library and structure headers.

Whole sign-off in ``make signoff``
----------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  bench        15 of 15 items passed, 362 s
   PASS  rtl          7 of 7 items passed, 513 s
   PASS  slack        36 of 36 items passed, 537 s
   PASS  gatesim      24 of 24 items passed, 958 s
   PASS  drc          3 of 3 items passed, 978 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 1079 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   mutants all       28 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control   19 of 20 caught (0 others proved equivalent, 2 set aside)
   ir drop/VDD       0.88514 % (at most 3), 6.2 mV at u_rob.u_rob_mem.u_macro
   ir drop/VSS       0.87157 % (at most 3), 6.1 mV at gen_bank[1].u_bank.u_sram.u_macro

The project's checks that followed (``make signoff-checks``):

::

   vt_mix PASS: SLVT 0.00% of 49481 standard cells, at most 25%
   scan_chains PASS: 8 chains hold all 9238 flops, 1154 to 1155 long
   scan_shift PASS: a random stream passed through all 8 chains (longest 1155 flops)
   xprop PASS: .../final.v: w_ready and r_valid known from the first reset edge, ...
   idle_power_ratio PASS: idle 1.29% of full load, at most 15%
   9 passed, 0 failed        (bad-input self-tests, each seen to fail)

Release run
-----------

``signoff run signoff/gemv.toml --release`` on the same checkout, which
holds the release bars and allows nothing open:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 213 s
   PASS  bench        15 of 15 items passed, 449 s
   PASS  slack        36 of 36 items passed, 454 s
   PASS  rtl          7 of 7 items passed, 834 s
   PASS  power        3 of 3 items passed, 879 s
   PASS  drc          3 of 3 items passed, 989 s
   PASS  gatesim      24 of 24 items passed, 1024 s
   PASS  ir           2 of 2 items passed, 1084 s
   PASS  mutants      2 of 2 items passed, 1133 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=56.175 period_ns=0.893 setup_slack_ns=0.014315 hold_slack_ns=0.010466 ...
   SIGNOFF PASS gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of run 007 and ``runs/signoff.csv``, so the record
was not rewritten.

Worst paths
-----------

``make worst-paths`` on the same layout, with the flow's parasitics. Slack
is in ps, and levels count the cells after the launching flop.

=======  ======  ==========================================  ==================================
Slack    Levels  Path                                        Limited by
=======  ======  ==========================================  ==================================
+18.3    11      ``gen_lane[2]`` staged word to              wire from the lane cluster back
                 ``u_slice.lane_act[69]``                    across the hub to the select
+23.0    25      ``gen_lane[2]`` staged word to              logic depth: the per-epoch count
to               ``u_dispatch.epoch_rows`` (6 of the 10)     of rows read, summed over 8 lanes,
+27.4                                                        and the wire west to the dispatcher
+26.6    17      ``operand_act`` to ``product`` in lanes      the 8x8 multiply
+27.3            5 and 0
=======  ======  ==========================================  ==================================

The ten worst hold paths at FF are the same in both modes, +10.6 to +13.5
ps. Nine are direct Q to SI hops of the scan chains, most of them between
units (a lane's operand register into the slice register, for one), where
the launching and capturing flops sit behind different clock gates. The
other is a bank's access data into its SRAM's write data pin (+11.6 ps),
which the SRAM's hold requirement sets.

None of these has a cause that the layout scripts could remove without a
new floorplan: the lane to hub and lane to dispatcher distances follow from
the data flow, and the hold paths are already repaired with margin. The
tightest path of the block stays the raw ``rst_n`` into the core clock
gate's enable (+14.3 ps at SS), which the sign-off slack check reports.

What was not run
----------------

* The equivalence job on the routed netlist ended undecided (15,205
  registers without a partner; the search spent its share after 1,277 s of
  a 1,800 s budget and after 2,361 s of 3,600 s); the proof stands on the placed netlist,
  with sign-off's ``equiv`` proving routed equal to synthesized.
* DRC ran on sign-off's draw of 51 of 252 windows. Antenna rules are not in
  the kit. LVS is connectivity only.
