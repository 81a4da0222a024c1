Run 002: first routed layout against sign-off timing
====================================================

The first complete route at 10 lanes had no router violations and met timing
in the flow's own extraction (SS setup +22.8 ps, FF hold +8.4 ps). The
sign-off timing groups (slack, electrical, clocks) agreed with the flow on the
functional mode to within 1 ps on hold and 13 ps on setup, but found two
faults that the flow did not look at:

::

   fail hold/shift/FF: -0.012334 ns (at least 0), scan_en to gen_bank[7].u_bank.read_data[2]$_DFFE_PP_/SE; 3 of 28166 endpoints miss
   fail port_buffers: 3 ports meet logic with no buffer or pad between: r_ready, rst_n, scan_out[4]

The flow timed the functional constraints only, in which ``scan_en`` is held at
0, so the short branch of the ``scan_en`` tree to bank 7's read register never
got a hold check. The stages from the clock tree on now read both modes, each
at SS and FF (scenes ``SS``, ``FF``, ``shift_SS``, ``shift_FF``), and hold
repair works on all four.

Repair had left ``r_ready`` and ``rst_n`` driving logic straight from the port,
and one chain end driving ``scan_out[4]`` directly. Placement now puts a buffer
on every switching port before repair.

The same review showed that timing-driven global placement had moved 8,300 of
the 9,009 flops to RVT, against the plan's LVT flops and clock tree. Synthesis
now maps flops to LVT only, and RVT flops and clock gates are barred from
repair in layout.

=====================================  ===================  ===================
Sign-off figure                        run 002              after the fixes
=====================================  ===================  ===================
setup, func SS                         +35.3 ps             +28.3 ps
hold, func FF                          +8.7 ps              +6.2 ps
hold, shift FF                         -12.3 ps             +6.2 ps
port buffers                           3 ports without      all buffered
flops in LVT                           710 of 9,009         9,009 of 9,009
port skew, func SS (limit 44.7 ps)     not run              9.0 ps
clock slew at TT (limit 60 ps)         not run              33.2 ps
=====================================  ===================  ===================

After the fixes the slack, electrical and clocks groups pass; each still lists
its pending row, which has nothing left to cover. DRC, LVS, IR drop and power
were not run.
