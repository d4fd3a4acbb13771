Top timing at global route
==========================

The top was synthesized again on the RTL with the shorter allocation loop and
the replicated request and crossbar select registers, against the views of
the placed partition, and taken through the top's stages to global route.
Timing is at the slow corner with ideal clocks, scan flops, clock gates, 5%
OCV and the setup uncertainty. The target of the step is a routed WNS no
worse than -0.38 ns with no overflow.

First run
---------

With the stage scripts unchanged, placement met timing (+0.716 ns) and
global route did not (WNS -0.640 ns, TNS -9.448 ns). The route step had no
repair, so placement's view of the wires was the last one acted on. Two kinds
of path failed. In the allocation loop, small gates drove nets that the
routes made long inside the fence::

   0.054    1.095    0.967    7.313 ^ _27805_/Y (sg13g2_nor3_1)
                                   -0.640   slack (VIOLATED)
   Startpoint: u_alloc_ctrl.g_port[3].g_input_vc[0].request_a_q$_DFF_PP0_
   Endpoint: u_alloc_ctrl.g_port[7].g_output_vc[1].excess_q$_DFF_PP0_

and the core reset reached the registers' reset pins through a chain of 20
buffers, which placement's repairs had strung along the 1,822 loads of one
net, for a recovery slack of -0.500 ns.

Fixes
-----

The route step now repairs setup on the routes' parasitics. An unrestricted
repair met timing but sized and buffered cells on paths that already met. On
layout A of the floorplan record it added 5,512 buffers and took the logic
band from 321,871 to 374,991 um2 of cells (62.8% against the limit of 54%) and
the routing band's repeaters from 20,437 to 57,259 um2. Repair limited to the
failing paths resized 43 cells (582 um2) on the same layout and ended at
+0.154 ns. That limit is an option of the layout tool's own repair, not a
stock command, so the route step takes its repair options from ``TOP_ROUTE_REPAIR_OPTIONS``, which
the tools include is to set. Slew and load are not repaired again on the
routes, because that repair buffered 35,491 nets near the partitions, which
then no longer fitted the rows.

The stitch step now builds each reset as a buffer tree, as it does for
``scan_en``. Each buffer drives at most 8 loads and sits at the middle of
them, and placement's repairs leave the tree alone. The core reset became 292
buffers in 3 levels and the AXI4-Lite reset 18 buffers in 2. The worst
recovery slack at placement went from -0.605 to +3.8 ns.

Logic that repair adds inside a fence now joins that fence before
legalization, and logic that legalization leaves in the routing band is
lifted into the logic band. One rebuilt gate had been placed in the band's
top row, which the utilization check failed.

Results
-------

The final run used the partition views of 1,037.76 x 1,651.86 um that were
current when it started.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - WNS (ns)
     - TNS (ns)
     - overflow
   * - synthesis
     - 19,233
     - 
     - -1.701, aimed 2 ns short of the period
     - 
     - 
   * - first run, placed (earlier views, 19,304 cells synthesized)
     - 
     - 
     - +0.716
     - 0.000
     - 
   * - first run, global route
     - 
     - 
     - -0.640
     - -9.448
     - 0
   * - placed
     - 24,403
     - 344,311
     - +0.367
     - 0.000
     - 
   * - global route, before repair
     - 24,403
     - 344,311
     - -0.443
     - -16.534
     - 0
   * - global route, after repair
     - 24,403
     - 344,634
     - +0.179
     - 0.000
     - 0

Cells and area are the top's own, without the partitions. The placed design
has no slew, capacitance or fanout violation. The earlier views had shown
eight at the partitions' own output pins (``rb_rdata[21]`` and ``scan_out[0]``
of every pair, 1.04 to 1.05 ns against 0.75 ns into one buffer 1 um away),
and these views have none.

Worst paths, from ``reports/top_place_paths.txt``,
``reports/top_route_unrepaired_paths.txt`` and ``reports/top_route_paths.txt``:

.. list-table::
   :header-rows: 1

   * - stage
     - slack (ns)
     - from
     - to
   * - placed
     - +0.367
     - ``u_pair1`` (descriptor)
     - ``u_alloc_ctrl.g_port[6].g_input_vc[1].request_b_q``
   * - global route, before repair
     - -0.443
     - ``u_alloc_ctrl.g_port[1].g_input_vc[1].port_b_q[1]``
     - ``u_alloc_b/below_pointer[25]``
   * - global route, after repair
     - +0.179
     - ``u_csr.inject_output[2]``
     - ``u_alloc_ctrl.g_port[0].g_input_vc[0].entry_q[7]``

Before repair, 145 endpoints failed. Of these 143 are loop registers (queue
entries, output credit counters, the B allocator's priority, the queue heads'
output ports and the replicated requests), which small gates drive across the
fence, and two are crossbar outputs into pair 2 (``xout0_code[31]`` and
``[28]``). The flow's repair closes all of them, so no RTL path is left that
the flow cannot fix at this step. The fault injection registers of ``u_csr`` start
the worst path after repair, because they enter the loop from the free column
beside the fence.

Open
----

Global route ends without overflow, but the router estimates that 5.4% of
the die asks for more than detailed routing can fill, with the tightest spot
in the loop fence.
No detailed route, clock tree or hold repair has been run, and the margin of
+0.179 ns is the one that setup must keep through them.
