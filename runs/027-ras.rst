Run 027: parity-protected derivative, first full layout
=======================================================

The parity-protected derivative (``GRADE=gemv_ras``, plan section Parity-protected derivative) is the
low-power revision's patched RTL with ``eco/ras_rtl.patch`` and 256x34 weight banks, laid out afresh in
the low-power revision's die, pins and grid with its settings (``flow/settings_ras.tcl``). Its
specification is the low-power revision's with the 256x34 banks and ``power_mw`` at most 51.0 mW.

Layout
------

``make layout GRADE=gemv_ras NUM_THREADS=8`` at commit ``97f3b30`` (the flow's files are unchanged since;
later commits add the bench patch, the faults and the sign-off settings) gave ``final.def`` ``7fe31e53``
in 534 s of stage time. The stages against run 025 are in the plan (Placement and global route): setup
+1.5 ps at global route with 22 gcell edges over the adjusted capacity and no overflow, then 0 router
violations and +18.6 ps setup, +16.0 ps hold at FF after the ECO stage (flow timing).

Sign-off
--------

``signoff run signoff/gemv_ras.toml -j 4 --record`` (``build/ras/signoff/gemv_ras``, configuration at
commit ``223c8b5``, the same layout) ended in SIGNOFF FAIL: 29 checks passed, ``record`` wrote its 17
figures (``runs/signoff.csv``), and ``faults`` passed 62 of its 70 planted changes. The other eight
(``row_flag_*``, the last drawn) did not fail for a reason of the design: their copies' bench builds
stopped with "No space left on device" when the disk filled with the check's copies of the project, and
the check then stopped with an internal error on an empty result. That run did not sign the level off.
A separate ``--only faults`` run on the same configuration (``build/ras/signoff-faults``) caught all 70
planted changes (PASS, 1,338 s, verdict PARTIAL since it runs one check); it does not stand in for the
whole run.

.. code-block:: text

   FAIL  faults       62 of 70 items passed, 1142 s
           fail row_flag_or_as_xor: no item of bench went from pass to fail (error run: make exited
           with 2: Vbench__main.cpp:39:1: fatal error: error writing to /tmp/cc9AiOug.s: No space left
           on device; ...)
   PASS  mutants      2 of 2 items passed, 1997 s
   SIGNOFF FAIL gemv_ras (not signed off): 29 passed; failed: faults; not applicable: antenna,
   rebuilt, levels, record

With about 80 GB free, the whole run was repeated unchanged (run 027c: ``signoff run
signoff/gemv_ras.toml -j 4 --record``, ``build/ras/signoff/gemv_ras``, at commit ``b3afe60``, whose
layout, design file and sign-off configuration are those of ``223c8b5``). It ended in SIGNOFF PASS with
30 checks; ``faults`` caught all 70 planted changes, and ``record`` wrote the same 17 figures again, so
``runs/signoff.csv`` is unchanged. The level is signed off by this run; its release run is run 028
(``runs/028-release-1.7.rst``). Excerpt of its report:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 145 s
   PASS  lvs          7 of 7 items passed, 197 s
   PASS  slack        36 of 36 items passed, 621 s
   PASS  equiv        6 of 6 items passed, 826 s
   PASS  power        3 of 3 items passed, 1121 s
   PASS  ir           2 of 2 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 1289 s
   PASS  gatesim      24 of 24 items passed, 1346 s
   PASS  mutants      2 of 2 items passed, 1478 s
   PASS  faults       70 of 70 items passed, 1418 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=48.129 period_ns=0.893 setup_slack_ns=0.012467 hold_slack_ns=0.015286 ...
   SIGNOFF PASS gemv_ras: 30 passed; not applicable: antenna, rebuilt, levels, record

The faults check copies the project once a planted change (about 220 MB each; 16 GB for the 70); after
the run the copies' build folders were deleted and their logs kept.

With the fault phase in the bench, the two survivors of the trial run in the new logic (``read_error``
stuck at 0, and the ``hold_poison`` load condition stuck at 1) are caught; the survivors are the same three
as the low-power revision's (13, 29 and 108 here: a clock gate's test pin, the dispatcher's serve mask and
the power unit's idle term), with 28 of 30 and 19 of 20 caught. Coverage is 100% of lines and branches.

A first whole run (``build/ras/signoff/trial1``, before the fault phase and the faults were in the
configuration) passed 28 checks and failed two: ``record`` (no row yet) and ``frozen``, whose start, the
low-power revision's DEF, names the 256x32 bank that this configuration has no abstract for. Its database
could not serve either (written by a newer database schema than sign-off reads). The start is now a copy
of that DEF with the bank master renamed (``make build/ras/frozen_start.def``), which leaves the compared
outline, pins and ports untouched; ``frozen`` then passed (3 of 3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless marked)
     - Run 025 (low-power revision)
     - Run 027
   * - ``power_mw`` (TT, sustained workload)
     - 47.79 mW
     - 48.13 mW (plan estimate 48.15)
   * - internal / switching / leakage (mW)
     - 28.76 / 7.44 / 1.19
     - 28.88 / 7.66 / 1.19
   * - clock / sequential / combinational / macros (mW)
     - 4.01 / 5.30 / 6.75 / 31.73
     - 4.18 / 5.37 / 6.83 / 31.74
   * - Cells (placed, taps and fill aside) / logic cells
     - 49,403 / 38,438
     - 50,576 / 39,080
   * - Cell area / macro area (um2)
     - 8,133 / 3,043
     - 8,258 / 3,235
   * - Routed utilization
     - 65.5%
     - 67.4%
   * - Setup at SS / TT / FF
     - +31.7 / +141.6 / +199.7 ps
     - +12.5 / +144.2 / +203.8 ps
   * - Hold at FF / SS
     - +15.6 / +36.8 ps
     - +15.3 / +33.4 ps
   * - Arbitration loop (own report, SS, routed)
     - +81.6 ps
     - +79.7 ps
   * - Checker (operand register to ``product_poison``, own report)
     - none
     - +271.5 ps
   * - ROB read to ``skid_data[46]`` / ``r_data[46]`` (own report)
     -
     - +127.3 / +20.8 ps (the latter from ``r_ready``)
   * - Static IR drop (worst rail)
     - 0.75%
     - 0.83%
   * - Global route, gcell edges over (overflow)
     - 8 (0)
     - 22 (0)
   * - Port skew, func SS
     - 24.1 ps
     - 18.8 ps

The worst setup path in the flow's timing is ``r_ready`` to ``u_rob.r_data[26]`` (+18.6 ps), the result
port's, as in run 025; sign-off's worst setup slack is +12.5 ps with its own parasitics (see Setup at the
result port below). The parity
logic adds 642 cells in synthesis and 1,173 placed cells; the placed figure was not split by kind.
``power_mw`` rises by 0.34 mW: clock +0.17, sequential +0.07, combinational +0.08 and macros +0.01 mW,
with leakage unchanged at sign-off's precision.

Setup at the result port
------------------------

Sign-off's worst setup slack at SS fell from +31.7 ps (run 025, ``r_ready`` to ``u_rob.r_data[6]``) to
+12.5 ps here (``r_ready`` to ``u_rob.r_data[26]``). The two paths were timed again from the routed DEFs
and sign-off's SS parasitics of the release 1.7 clone (run 027e: ``make port-path`` with
``scripts/port_path.tcl``, the kit's libraries, the levels' own constraints), which reproduces sign-off's
slacks (+31.73 and +12.47 ps), and split into their terms by ``scripts/path_terms.py``:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Term (ps)
     - Run 025
     - Run 027
     - Change
   * - Port budget reference, clock arrival
     - 323.6
     - 313.2
     - -10.4
   * - External delay of ``r_ready``
     - 445.0
     - 445.0
     -
   * - Data path, cells (port included)
     - 299.4 (8 cells)
     - 327.0 (10 cells)
     - +27.6
   * - Data path, wires
     - 3.2
     - 4.5
     - +1.2
   * - Capture clock at the ``r_data`` flop
     - 271.6
     - 271.2
     - -0.4
   * - Setup time
     - 34.7
     - 35.1
     - +0.4
   * - Slack
     - +31.7
     - +12.5
     - -19.3

The cells make the drop. Hold repair put three buffers on the port's net where run 025 has two
(``hold8408``, ``hold11003``, ``hold11004``: 110.9 ps against 82.8 ps, +28.1 ps), and the routed layout
does not need the third: the worst hold path from ``r_ready`` at FF (flow parasitics) keeps 61.7 ps of
slack here against 31.4 ps in run 025. The net that steers the 32 ``r_data`` enables is driven by an
``INVx1`` and a ``BUFx6f`` in place of one ``INVx4`` (+11.2 ps). The port buffer (-7.8 ps) and the ROB's
three gates before that net (-2.9 ps) give a little back. The redrawn clock tree's mean arrival, from
which the port budgets count, is 10.4 ps earlier and returns that much to the path. Wires, capture clock
and setup time change by about 1 ps.

.. code-block:: text

   run 025: r_ready  hold7820 BUFx4 40.9  input4000 BUFx3 31.7  hold10898 BUFx4 41.9
            OAI21x1 29.0  OAI22x1 25.9  AO21x2 55.2  INVx4 (32 loads) 39.2  AO22x1 33.8
   run 027: r_ready  hold8408 BUFx2 30.3  hold11003 BUFx4 39.3  hold11004 BUFx4 41.3  input4172 BUFx3 23.9
            OR2x2 38.1  AO32x1 39.6  AO31x2 29.5  INVx1 15.9  BUFx6f (32 loads) 34.4  AO22x1 32.9

The flow reported +18.6 ps for the same path. Its ECO stage reads the constraints before the routed
parasitics, and its port budget counts from a register whose routed clock arrival is 303.8 ps against
sign-off's 313.2 ps (+9.4 ps to the slack); its own extraction makes the data path 3.3 ps longer. No
layout was changed for this; the path meets its target at every corner.

Own checks
----------

Run on the routed layout (``make vt-mix scan-shift xprop-placed idle-power checks-selftest spares``):
SLVT 0% (39,090 synthesis and 50,576 placed cells), eight chains of 1,171 to 1,173 flops with the shift
simulation passing, the four-state run known from the first reset edge, 74 whole spare modules with the
farthest logic cell 17.82 um from one (limit 19.7 um), and the self-test's ten faulty inputs each failing
as expected (after the self-test was given the level's SRAM models; its first run could not build the
scan-shift and four-state cases with the 256x32 model).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Standard cells, own measure
     - Run 025
     - Run 027
     - Plan estimate
   * - Full load
     - 16.19 mW
     - 16.54 mW (+0.35)
     - +0.3 mW (0.2 to 0.45)
   * - Idle
     - 0.1926 mW
     - 0.1967 mW (+0.0041)
     - about +0.002 mW of leakage
   * - Idle ratio
     - 1.19%
     - 1.19%
     - at most 15%

Full load: sequential 5.40, combinational 6.93, clock 4.22 mW. Idle: sequential 0.0445, combinational
0.0195, clock 0.1327 mW. The idle rise of 4.08 uW splits, from the two levels' idle reports
(``power_idle.log`` of the idle-power check), into leakage and the clock tree's switching:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Idle, standard cells
     - Run 025
     - Run 027
     - Change
   * - Leakage (sequential, combinational, clock)
     - 7.42 + 19.00 + 6.96 = 33.38 uW
     - 7.80 + 19.52 + 7.39 = 34.71 uW
     - +1.33 uW
   * - Clock tree, internal and switching
     - 54.70 + 66.61 uW
     - 59.08 + 66.19 uW
     - +3.96 uW
   * - Flops, internal
     - 37.94 uW
     - 36.74 uW
     - -1.21 uW

What the parity logic adds to leakage is 1.33 uW (the plan estimated about 2 uW): 0.38 uW in flops
(65 more), 0.52 uW in gates and 0.43 uW in the clock tree, which drives the added flops. The rest of the
rise is the clock tree's internal power (+4.38 uW; its switching fell by 0.42 uW) in this layout's tree,
drawn afresh, less 1.21 uW of the flops' internal power. With it, the level's idle
figure, 0.1967 mW, lies above the low-power revision's 0.193 mW and its bound of 0.194 mW; the level's
own bound is the idle ratio (1.19%, at most 15%), which holds.

The own proof against the low-power revision (``make equivalence-revision``: the proof copy with
``arrive_poison`` tied to 0 and the macros narrowed) ran twice and ended undecided both times
(``INCONCLUSIVE``, budget spent at 1,189 s and 1,162 s). Its stage ladder, written by synthesis of the proof
copy, still named the 256x34 bank and found no partner in the low-power revision's reference, so the proof
ran without its hints. Commit ``c2e27ef`` narrows the stage netlists as the netlist is (their pins carry
vector nets, part-selects and constants, which are expanded to bits). In a third run the ladder still
took no stage, since in each the read data's bits 33:32 had lost their driver and reach compared points
(budget spent at 1,213 s). With those bits tied to 0 the fourth run read the stages, but the ladder left
56,914 compare
points undecided and the search spent its share at 1,260 s (``INCONCLUSIVE``, exit 2), with 4,256
registers unpaired
(among them ``u_dispatch.pending``, unchanged by the patch) and a partial diagnosis naming
``u_ingress.in_packet`` and ``u_ingress.beat``, whose RTL is also unchanged. A fifth run with twice the
budget and 8 threads (``EQUIVALENCE_WALL_S=3600 NUM_THREADS=8``, 2,322 s) ended the same way: the search
spent its share at 2,320 s and the ladder left the same 56,914 compare points undecided, so more time
alone does not decide it. The low-power revision's own proof against the compact derivative, with the
same job file, took 28 s. Run 029 found the cause (the stage hints describe this level's own reference,
whose register cells are numbered apart from the earlier level's) and decided the proof module by module:
every unit EQUIVALENT, and ``make signoff GRADE=gemv_ras`` now runs that proof in place of this one.
