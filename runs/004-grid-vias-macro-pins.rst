Run 004: supply mesh, via stacks and macro abstracts
====================================================

A sign-off DRC run on the routed layout of run 003 found three rules beyond
those that stock blocks break:

::

   fail rule/M4.S.2 4 of 'Min. horizontal spacing between M4 : 40nm' at (10.50, 93.18) ...
   fail rule/M6.W.2 101 of 'Max. vertical width of M6 : 640nm' at (67.26, 101.36) ...
   fail rule/V7.M7.EN.1 8 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (72.66, 85.94) ...

The grid joined the M5 straps straight to the 1.6 um M8 straps. Each such via
stack left M6 and M7 landing pads as tall as the M8 strap (1.54 um, against
640 nm across M6) and only as wide as a cut, so the end cuts of the V7 arrays
had no M7 enclosure. The grid now carries strap pairs on every layer from M6
to M9 (M6 0.288 um, M7 0.544 um, M8 and M9 1.6 um, all at 16.2 um), and each
via joins two adjacent layers. A first try that only cut the stacks to seven
rows was dropped before it was checked, because it left the cut-wide M7 pads.

The M4.S.2 markers lay between a supply stripe and a signal pin of a bank
macro, 24 nm apart in the kit's own LEF. The GDS merge had drawn the LEF pins
into the macro cells, so the checks took the macros as drawn layouts. The
macros have no layout in the kit, and their cells are now written empty: they
are black boxes whose pins the checks draw from the LEF, and markers inside a
black box's pins are its own.

The same review showed that the M8 and M9 pairs started 2 um from the lower
core edges, which left the top 14 um of rows without an M8 strap. The pairs
are now centred, with equal margins at both edges.

================================  ================  ================
Item                              run 003           run 004
================================  ================  ================
non-stock DRC rules (sampled)     3 (113 markers)   none seen in 5 windows of own runs
IR drop estimate, VDD / VSS       1.18 / 1.54 %     1.89 / 2.13 %
  at total power of               43 mW             53 mW
sign-off setup, func SS           +28.3 ps          +24.1 ps
sign-off hold, func FF            +6.2 ps          +11.3 ps
port skew, func SS                9.0 ps            10.3 ps
cells (no fill, taps)             50,009            52,195
================================  ================  ================

The hold margin of the clock tree and global route stages went from 10 to
15 ps in the same change, for the 4 to 6 ps that flat timing at the top loses
against the block alone; it added about 1,600 hold buffers. The RTL changed
between the two runs, so the cell counts differ by more than the buffers.

The IR drop figures are the flow's own static analysis at TT with the default
input activity and the specification's macro currents, fed at the M9 pins.
The sign-off IR run on run 003 read 0.94 % at 54.5 mW, about half of this
estimate. Run 005 takes up the higher drop per milliwatt of this grid. The DRC of run 004 was
checked only in windows with the kit's deck on a copy of the metal and via
rules; the sign-off drc and lvs groups were not run on it.
