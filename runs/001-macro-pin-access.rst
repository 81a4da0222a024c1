Run 001: first detailed route
=============================

The first pass of the new stages (clock tree, global route, detailed route)
ran on the placed database at 8 lanes. The clock tree and global route were
clean, but detailed routing stopped before it began:

::

   [ERROR DRT-0073] No access point for gen_bank[0].u_bank.u_sram.u_macro/rd_out[0] (fakeram7_256x32).
   300 pins have none (fakeram7_256x32/addr_in[0] FS: 2, ... S: 2 ...)

All 300 pins belong to the four banks of the north row, which the floorplan
mirrors (R180 and MX) so that their pins face the band between the rows. The
bank pins are 24 nm M4 stubs. M4 tracks run every 48 nm from 12 nm, and a pin
centre 35.388 um above the macro origin is on a track when the macro is upright
at a height on the 48 nm grid. Mirrored, the same pin lies 6.612 um from the
top, and with the row flush against the core top it ended 6 nm off the track.
The south row happened to land on tracks.

Fix: the floorplan now moves each macro down to the nearest height at which its
first signal pin is centred on an M4 track (12 nm for the north banks, 42 nm
for the reorder macro at 10 lanes). The layout check accepts a macro within one
track of its core edge as flush.

The second pass routed, then stopped in filling (``DPL-0050 No fillers found
for LVTN``): the rows hold LVT, RVT and SLVT implants and the filler list had
RVT cells only. The list now names the filler of each threshold voltage.

========================  ======================  ==========================
Item                      before                  after
========================  ======================  ==========================
pins without access       300 (north banks)       0
router violations         route not started       0 (LANES = 10)
fill                      stopped at LVT rows     every row filled
========================  ======================  ==========================

Timing was not judged in these passes.
