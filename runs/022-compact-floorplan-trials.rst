Run 022: compact derivative, floorplan trials to global route
=============================================================

The compact derivative (``GRADE=gemv_compact``, plan section Compact derivative) was taken to global route
twice before its plan was fixed, to judge the floorplan from the paths and the congestion. Both trials use
the outline of the plan (core 149.526 x 115.020 um, die 18,360 um2) and the released pins in their order.
Their settings were not committed; the differences are listed below.

::

   make grt GRADE=gemv_compact NUM_THREADS=8

Trial 022a
----------

Settings: the released ROB region (16.2 um east gap, 8 um margin), 80 spare modules, and a private driver
for the core gate's enable that the trace from the gate did not need (the enable gate was on the port
buffer's net already). Placement reached 61.7% with +28.2 ps (ideal clocks). At global route:

::

   6_grt    SS   setup WNS   -25.3 ps TNS    -114.1 ps   hold WNS    33.6 ps
     -25.3   13  gen_lane[0].u_lane.request_bank[6]$_DFFE_PP_/QN -> gen_lane[1].u_lane.clockgate$_11/ENA
     -22.2   15  gen_lane[2].u_lane.stage_word[5]$_DFFE_PP_/QN -> u_slice.lane_act[88]$_DFFE_PP_/D
     -13.7    2  rst_n -> u_power.u_gate_core.u_icg/ENA
   gcell edges over the adjusted capacity 8, overflow 0

* The arbitration loop missed by 25.3 ps. The placement picture showed the lanes pushed into the
  north-east and south-east corners around a reorder region of 1,434 um2 that held 202 um2 of logic; the
  loop's wire at placement was 107.2 um against revision B's 86.8 um (``scripts/loop_paths.tcl``).
* The ``rst_n`` path into the core gate missed by 13.7 ps. Its report showed the cause:

  ::

       446.5  827.1 v input external delay
        22.0  852.5 v hold9016/Y (BUFx6f_ASAP7_75t_L)
        23.0  875.6 v input4513/Y (BUFx12f_ASAP7_75t_L)
        14.0  895.0 ^ u_power.u_gate_core._02_/Y (NAND2x1_ASAP7_75t_L)
       -13.7   slack (VIOLATED)

  Hold repair had put ``hold9016`` between the port and its buffer, which drove the enable gate and the
  reset tree together.

Trial 022b
----------

Fixes from 022a, both kept: the ROB region shrinks to a 9.72 um east gap and a 3 um margin (717 um2), and
the clock tree stage cuts the enable off before repair (the port buffer drives the enable gate and one
branch buffer for the rest; both nets ``dont_touch``). 80 spare modules (66 for the cover, 14 by share).

::

   cts: rst_n reaches u_power.u_gate_core._02_/B through input4454 (directly), 1 other loads behind rst_n_branch
   6_grt    SS   setup WNS    -0.7 ps TNS      -0.7 ps   hold WNS    31.4 ps
      -0.7   13  gen_lane[0].u_lane.request_bank[0]$_DFFE_PP_/QN -> gen_bank[0].u_arbiter.clockgate$_1/ENA
       2.3   15  gen_lane[0].u_lane.stage_word[5]$_DFFE_PP_/QN -> u_slice.lane_act[31]$_DFFE_PP_/D
   gcell edges over the adjusted capacity 9, overflow 0

The loop's wire at placement fell to 87.3 um, and the ``rst_n`` path left the five worst. The registers'
mean clock arrival at SS fell from 332.2 to 298.0 ps. The plan took its figures from this trial, and the
committed settings differ from it only in 74 spare modules in place of 80 (the cover takes 66, and 8 go by
share as in revision B).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At global route
     - 022a
     - 022b
   * - Setup WNS, SS
     - -25.3 ps (loop)
     - -0.7 ps (loop)
   * - ``rst_n`` into the core gate
     - -13.7 ps
     - above +6.7 ps (not among the five worst)
   * - Loop wire at placement
     - 107.2 um
     - 87.3 um
   * - Registers' mean arrival, SS
     - 332.2 ps
     - 298.0 ps
   * - Gcell edges over capacity, overflow
     - 8, 0
     - 9, 0
   * - Utilization
     - 65.9%
     - 65.4%

Neither trial was routed.
