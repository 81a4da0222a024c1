Run 018: metal-only rehearsal on revision B
===========================================

Revision B carries spare cells so that a later functional fix can be made in metal alone. This run
rehearses the mechanics of such a fix on revision B's routed layout (run 016, ``final.def`` sha256
``c331d570...``) with two changes that keep the function, so that the whole sign-off run judges the
result against the same RTL, and its frozen table holds the base layers to revision B's layout. No
functional fix was made: the next ECO's own change, its cone and its timing are not rehearsed here.

::

   make metal-rehearsal GRADE=gemv_b NUM_THREADS=4 SIGNOFF_JOBS=4

runs ``flow/metal_rehearsal.tcl`` on ``build/revb/pnr/final.odb`` into ``build/revb/metal/``, writes the GDS
and runs ``signoff run signoff/gemv_b_metal.toml``.

The changes
-----------

The targets are chosen by rule: the nearest logic cell to a given module whose output has more than
150 ps of setup slack at SS.

1. An inverter's job moves to a spare inverter. ``spare_06_inv_a`` (``INVx2``, LVT) leaves its tie net and
   takes the input net of ``u_slice._15632_`` (``INVx1``, 1.6 um away), and drives that inverter's output
   net (2 loads). The old inverter stays in place with its output open.
2. A spare buffer goes on a net. ``spare_14_buf`` (``BUFx4``) takes the net
   ``gen_bank[0].u_arbiter._08_`` (its driver 1.0 um away, 2 loads) and drives a new net to the load
   farther from it, ``gen_bank[0].u_arbiter._19_/B``.

Both spares' ``dont_touch`` and that of their modules' tie nets were cleared before the pins were
moved; the database then reconnected them without a complaint (it refuses while they are set, run 016).

::

   metal-only rehearsal on revision B: 0 cells added, removed, moved or resized
   change 1, inverter to spare_06_inv_a: u_slice._15632_ (INVx1_ASAP7_75t_R) at 1.6 um from
     spare_06_inv_a, input net _0221_, output net u_slice._03555_ with 2 loads, setup slack 393.5 ps
     after: spare_06_inv_a/Y setup slack 451.6 ps
   change 2, buffer spare_14_buf on gen_bank\[0\].u_arbiter._08_ (driver gen_bank\[0\].u_arbiter._18_
     at 1.0 um from spare_14_buf), 2 loads; the load gen_bank\[0\].u_arbiter._19_/B moves to the buffer
     after: spare_14_buf/Y setup slack 133.4 ps
   nets routed again 6: _0221_, gen_bank\[0\].u_arbiter._08_, u_slice._03555_, spare_06_tie_lo,
     spare_14_tie_lo, metal_rehearsal_buf_net
   router violations 0, wiring faults 0

The stage's own guard compares every cell's master, place and orientation before and after and stops on
any difference; it found none. Flow timing stayed as before: setup +15.5 ps at SS, hold +10.3 ps at FF.

Sign-off
--------

The first whole run (``make metal-rehearsal``) passed every check but ``record``, which had no row for
the new configuration yet. The second, ``signoff run signoff/gemv_b_metal.toml --record``, wrote the row
to ``runs/signoff.csv`` and ended:

::

   PASS  frozen       6 of 6 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 291 s
   PASS  slack        36 of 36 items passed, 606 s
   PASS  rtl          7 of 7 items passed, 881 s
   PASS  drc          3 of 3 items passed, 1683 s
   PASS  gatesim      24 of 24 items passed, 1720 s
   PASS  mutants      2 of 2 items passed, 1868 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=8264.5 power_mw=56.876 period_ns=0.893 setup_slack_ns=0.02056
   hold_slack_ns=0.01001 ...
   SIGNOFF PASS gemv_b_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` against revision B's ``final.def``: ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``,
``outline`` and ``ports`` 0 changes each; 0 cells added, removed, resized or moved, 53 nets with other
wires (the 6 changed nets and neighbours that the router laid again). ``equiv`` proved the rewired
netlist equal to revision B's synthesis, and LVS found 0 shorts and 0 of 51,647 nets open. Setup +20.6
ps and hold +10.0 ps equal revision B's.

``scripts/spares.py`` on the rehearsal's DEF fails as it should on exactly the two cells that were used,
and passes everything else, reach included:

::

   FAIL tie inputs: 2374 spare inputs on their own module's tie net
     spare_06_inv_a/A is on _0221_, not on spare_06_tie_lo
     spare_14_buf/A is on gen_bank[0].u_arbiter._08_, not on spare_14_tie_lo
   FAIL open outputs: 1056 spare gate outputs checked for loads
     spare_06_inv_a/Y drives u_slice._03555_ (rebuffer5989/A, u_slice._21880_/A2)
     spare_14_buf/Y drives metal_rehearsal_buf_net (gen_bank[0].u_arbiter._19_/B)
   PASS reach: largest 17.361 um (limit 19.7), ...; 49801 logic cells, 0 beyond reach

What it shows, and what not
---------------------------

* A spare can be taken into the logic and the result routed with metal alone: the router laid the 6
  nets again with no violation, and sign-off's ``frozen`` found the base layers, the clock tree, pins and
  ports unchanged.
* The spare list and ``scripts/spares.py`` do not yet mark spares as used: after a real fix the check's
  tie and open-output items fail on the used cells, as above, and the list still names them free. The
  next ECO has to give the check the cells it used.
* The changes are short (1 to 2 um) and on paths with slack; a fix whose spare stands near the reach
  (17.4 um) and on a path with little slack was not tried. Antennas were not checked (the kit has no
  rules), and no fix needed a spare flop.

Since this run
--------------

ECO 2 (runs 019 and 020) took over the rehearsal's mechanics for a functional fix, and the spare check now
marks used spares and checks the others. ``make metal-rehearsal``, ``flow/metal_rehearsal.tcl`` and
``signoff/gemv_b_metal.toml`` were then removed; they stand at commit ``a441f17``, from which this run can
be repeated.
