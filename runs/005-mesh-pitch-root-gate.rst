Run 005: mesh pitch and the root gate's enable
==============================================

With M6 and M7 strap pairs at the 16.2 um mesh pitch (run 004), the grid's own
static analysis read a worse drop per milliwatt than the M5 to M8 via stacks
it replaced: current from an M5 strap had to run along M6 to the next M7
crossing, up to 8 um away. Halving the M6 and M7 pitch to 8.1 um quadruples
those crossings.

The same run missed setup on one path, which the RTL had just gained:

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_power.u_gate_core.u_icg (rising clock gating-check end-point clocked by clk)
     338.2  clock network delay (propagated)      446.5  input external delay
      47.6  clock network delay (propagated)      -62.7  library setup time
      -7.2  slack (VIOLATED)

The raw ``rst_n`` now opens the core gate directly. That gate sits at the
root, about 290 ps ahead of the registers' mean arrival from which the 50 %
input budget counts, so the path from the pin to the gate has some 200 ps.
The wrapper's RVT gate took 63 ps of that as enable setup. Every clock gate
is now swapped to its LVT twin before the tree is built, as the flops and the
tree buffers are, and the path met.

=====================================  ==============  ==============
Item                                   run 004         run 005
=====================================  ==============  ==============
M6 and M7 strap pitch                  16.2 um         8.1 um
IR drop estimate, VDD / VSS            1.89 / 2.13 %   0.96 / 1.07 %
  at total power of                    53.0 mW         54.3 mW
rst_n to core gate enable, SS          +18.2 ps        +13.6 ps
routed setup WNS, SS (flow)            +15.2 ps        +13.6 ps
routed hold WNS, FF (flow)             +10.9 ps        +13.7 ps
global route, die above 100 %          7.0 %           7.0 %
cells (no fill, taps)                  52,195          51,805
=====================================  ==============  ==============

Run 004's drop figures were taken on the same RTL after the fact. The path
from ``rst_n`` also missed in the 8.1 um trial before the gate swap (-7.2 ps),
so both changes went in together. DRC was checked only in windows, as in
run 004.
