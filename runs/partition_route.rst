Partition clock tree, route and sign-off
========================================

The port pair was taken from the stitched placement through the clock tree,
global route with antenna repair, detailed route, fill, a hold ECO and final
timing to GDS, and its views were written at the slow, typical and fast
corners. The stages are ``cts-``, ``groute-``, ``route-``, ``fill-``,
``eco-``, ``final-`` and ``gds-rtr_port_pair``, and ``views-rtr_port_pair``
writes the views. Timing
after the stitch is at the slow corner for setup and the fast corner for
hold, both in one session, with 5% OCV and the setup uncertainty. Final
timing uses the extracted wires of the flow's own rules.

Results
-------

Die 1,063.20 x 1,693.44 um, core utilization 51.5% at the stitched
placement.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell and macro area (um2)
   * - stitched placement, ideal clocks
     - +0.554
     - 0.000
     -
     -
     -
     - 897,132
   * - clock tree and repair
     - -0.188
     - -0.369
     - +0.100
     -
     -
     - 918,529
   * - global route and repair
     - -0.214
     - -0.418
     - +0.100
     - 0
     -
     - 923,767
   * - detailed route
     - -0.213
     - -0.415
     - +0.099
     -
     - 0
     - 923,767
   * - fill, extracted
     - -0.121
     - -0.229
     - +0.036
     -
     - 0
     - 923,767
   * - hold ECO, extracted (final)
     - -0.121
     - -0.229
     - +0.124
     -
     - 0
     - 931,012

The tree has 1,152 buffers in 9 levels, a latency of 1.75 to 1.90 ns and
a largest register clock slew of 130 ps at the slow corner. Global route
placed 62 antenna diodes, the detailed router cured the 155 violations left
on its own wires, and none remained. Detailed routing left 2,070,584 um of
wire and no violation.

Root clock gate enables
-----------------------

Both misses are the enables of the root clock gates of the two port slices
(``gen_slice_gate[0]`` and ``[1]``). The inputs ``bist_hold`` and
``cg_force`` reach them through three or four gates (``bist_hold`` through
``ready_next != rx_ready`` of the input port's ``active``). These pins get
30% of the period inside the partition, counted from the mean register clock
arrival, while the gate itself is clocked at the root of the tree, so the
whole delay of the tree below the gate (about 1.4 to 1.6 ns) is lost on
that path::

   5.263    7.032 ^ input external delay
   0.142    7.189 ^ port_buffer14317/X (sg13g2_buf_4)
            7.499 v gen_slice_gate[0].u_gate.u_cell/GATE (sg13g2_slgcp_1)
  -0.158    7.378   library setup time
           -0.121   slack (VIOLATED)

With the gates in the middle of their loads the miss was 0.65 ns. Holding
each root gate under the north pins that reach its enable until the tree is
built, and letting the repair after the tree rebuild logic, brought it to
about 0.07 ns. A tree slew aim of 0.12 ns in place of 0.18 ns took about
0.09 ns off the delay below the gates. The port buffer that every switching
port needs adds 0.14 ns. The miss cannot be closed in the layout. The enable
terms from these two pins need a register in the RTL, or a smaller budget on
the top's side.

Other changes
-------------

* The first sign-off found 86 reset pins over the slew limit of 0.75 ns
  (1.329 ns at ``u_out_port1.tx_code[0]``), all on tie cells shared by many
  flops. Each tied pin now gets a tie cell of its own right after the
  floorplan, 5,630 in all, and the core is sized for them.
* The same run found 28 ports that meet logic or a register with no buffer
  between. Global route now buffers each such port (44 in this run) and keeps
  every port's cells through the repairs.
* The second sign-off found 20 clock gate test enables over the slew limit
  (1.272 ns at ``clockgate$_2/SCE``), behind weak buffers that setup repair
  had put on the ``scan_mode`` tree. That net is constant under case analysis
  in the flow, so repair passed it over. Global route now repairs the test
  control nets with their case analysis lifted.
* The slew aim of the tree moved to 0.12 ns, as said above.
* The third sign-off found hold at the fast corner 0.008 ns short into
  ``u_sram0_low.u_macro/A_DIN[29]``. The 0.1 ns hold margin of the global
  route stage shrinks to about 0.03 ns once the wires are extracted, so a
  hold ECO now extracts the filled layout, pads the 180 ends under 0.1 ns
  (893 delay cells) and routes the changed nets again, with no violation
  left.

Sign-off
--------

The first whole sign-off ran on the layout before these changes and was
stopped during DRC, after these lines::

   fail slew/func/slow_1p08V_125C: 86 pins over; worst u_out_port1.tx_code[0]$_DFFE_PP_/RESET_B 1.329 ns (at most 0.75)
   fail port_buffers: 28 ports meet logic with no buffer or pad between: bist_hold, bist_start, cg_force, dq0_credit[0], rb_req and 23 more
   fail setup/func/slow_1p08V_125C: -0.017774 ns (at least 0), bist_hold to gen_slice_gate[1].u_gate.u_cell/GATE

Two more runs were stopped once their timing and electrical checks had
shown the next faults (the ``scan_mode`` slew, then the SRAM hold). The last
run, on the final layout, failed these items::

   fail setup/func/slow_1p08V_125C: -0.19777 ns (at least 0), bist_hold to gen_slice_gate[0].u_gate.u_cell/GATE; 2 of 11075 endpoints miss, by 0.3794 ns in all
   fail unread_input: 27 unread inputs not listed under [[allow]] what = "unread_input": rb_wdata[10], rb_wdata[11], rb_wdata[12], rb_wdata[13], rb_wdata[14] and 22 more
   fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
   fail synth/test=workload,seed=1: fails from ones: BENCH FAIL, after: ERROR [edge 4] the AXI4-Lite slave takes an access while the core is in reset
   fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The gate-level runs fail alike on the synthesized and the final netlist
(20 of 22 with the line above, 2 in the test ``errors``), all from a start
with every register at one. Only the setup miss is the layout's, and the
slack check reads it 0.08 ns worse than the flow's own extraction. Hold
(+0.122 ns), electrical, routing (no router violation), antenna, grid,
clocks, equivalence, LVS and DRC (main and extra rules, density not checked)
passed. The run also asks for its row in the record of runs, which is made
with ``--record``.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - value
   * - setup / hold slack (ns)
     - -0.198 / +0.122
   * - clock latency / skew / port skew (ns)
     - 1.776 / 0.306 / 0.173
   * - clock slew at typical (ps)
     - 84.6
   * - placed cells / cell area (um2) / utilization
     - 29,371 / 545,946 / 53.4%
   * - wire length (um) / vias
     - 2,078,899 / 209,065
   * - workload power (mW)
     - 18.7
   * - IR drop, fed over the whole straps
     - 0.054%

Static IR drop was also run with the sources at the north ends of the 31
TopMetal1 straps of each net, from a copy of the configuration with those
sources: 0.149% (1.78 mV) at the workload's 18.7 mW, against 1.0%.

Unchecked
---------

The equivalence target of the stitched netlist ends inconclusive after its
900 s budget. It ends the same way on the synthesized netlist alone. An
earlier build of the same job, whose synthesis gave no warning of reads past
the end of the destination table, was proved in 19 s. The report names bits
of the reference that stay unknown, and synthesis now warns that the table
reads can pass entry 51.
