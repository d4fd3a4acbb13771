Integration
===========

The router is delivered as one hard block, ``frymburk_rtr``. It contains four
placed instances of the partition ``rtr_port_pair``, which hold the 16 SRAM
macros, and you integrate only the top. Place the block with its south edge
against the eight link-layer blocks, which abut it, and treat it as blocking
every layer. Its size follows the partition's, so it changes by some tens of
micrometres whenever the partition is sized again. The size, the pin and tap
positions, the currents and the power of the current layout are collected
under `Layout figures`_, and every other section refers to them. The pin
behaviour and the registers are given on the :doc:`interface` page.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - ``frymburk_rtr``
     - ``rtr_port_pair``
   * - GDS
     - merged with the partitions and the SRAM macros, with active and metal
       fill
     - the partition with its four macros, with fill
   * - LEF
     - abstract with pins and blockages
     - abstract used by the top
   * - Liberty
     - slow, typical and fast corners
     - slow, typical and fast corners
   * - netlist
     - Verilog, partitions as instances
     - Verilog
   * - SPEF
     - the top's own nets
     - the partition's nets
   * - SDC
     - one file for each of ``func`` and ``shift``
     - one file for each of ``func`` and ``shift``
   * - link pins
     - order, side, layer and position of the 1,152 link pins (CSV)
     - the same for the partition's 288 link pins

The partition's views are delivered for timing the top hierarchically. For
chip integration you need only the top's. ``make handoff`` builds both levels
and collects their views in ``build/handoff``. Each Liberty file is written in
a session with only its own corner loaded, from the SDC without its
``set_driving_cell`` lines, and the top's timing model holds the partitions
through their own views, in ``func`` mode. The SPEF is the flow's extraction
at nominal capacitance. The sign-off command scales it by 1.12 at the slow
corner and 0.88 at the fast.

The hand-off SDC of each mode is written by the timer from the final layout,
after the clock tree, and stands alone: every port delay is a number, referred
to a named register whose clock arrival is the tree's mean at the registers
(``make check-handoff-sdc`` times each level and mode with it and with the
project's own constraints in fresh sessions, and every endpoint's and port's
slack agrees within 1e-4 ns). The link-pin file lists, in order from west to
east, each link pin with its direction, side, layer and position; its order
is held to the flow's.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - group
     - edge
     - pins
     - placement
   * - link ports 0 to 7
     - south
     - 1,152
     - 144 per port, ports 0 to 7 from west to east, each directly below
       its partition, at 3.36 or 3.84 um pitch
   * - AXI4-Lite slave
     - north
     - 120
     - in one group of 146 pins at 3.84 um pitch near the middle of the edge
   * - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
     - north
     - 4
     - in the same group, ``clk`` at the middle of the edge
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - north
     - 22
     - at the east end of the same group
   * - ``VDD``, ``VSS``
     - north
     - 5 + 5
     - TopMetal2 taps along the edge (see `Power`_)

Signal pins are on Metal4. The link ports, the AXI4-Lite ports, ``axi_clk``
and the resets each meet exactly one ``sg13g2_buf_2`` inside the block, so
their load and drive are that buffer's. ``clk`` meets one ``sg13g2_buf_2``
and the four ``sg13g2_buf_8`` at the roots of its tree, ``scan_en`` and
``scan_mode`` four ``sg13g2_buf_4`` each, and each scan input and output one
buffer or inverter (``scan_in[9]`` also an antenna diode).

Within a port the link pins run from west to east in this order, and the bits
of every bus in ascending order:

#. ``rx<p>_valid``, ``rx<p>_vc``, ``rx<p>_type[1:0]``, ``rx<p>_code[63:0]``,
   ``rx<p>_alive``, ``rx<p>_ready``, ``rx<p>_credit[1:0]``
#. ``tx<p>_ready``, ``tx<p>_credit[1:0]``, ``tx<p>_alive``, ``tx<p>_valid``,
   ``tx<p>_vc``, ``tx<p>_type[1:0]``, ``tx<p>_code[63:0]``

The link-layer blocks must use the same order and positions from west to east
on their north edges, so that each link wire is a straight vertical stub.

The north group runs from west to east in this order:

#. the write channels: ``s_axi_awaddr``, ``s_axi_awprot``,
   ``s_axi_awready``, ``s_axi_awvalid``, ``s_axi_bready``, ``s_axi_bresp``,
   ``s_axi_bvalid``, ``s_axi_wdata``, ``s_axi_wready``, ``s_axi_wstrb``,
   ``s_axi_wvalid``
#. ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
#. the read channels: ``s_axi_araddr``, ``s_axi_arprot``, ``s_axi_arready``,
   ``s_axi_arvalid``, ``s_axi_rdata``, ``s_axi_rready``, ``s_axi_rresp``,
   ``s_axi_rvalid``
#. the test ports: ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``

Clocks and resets
-----------------

``clk`` runs at 133 MHz (7.518 ns). ``axi_clk`` must be ``clk`` divided by 2
from the same source, with its rising edges aligned with rising edges of
``clk`` at the block's pins. Either phase of the divider works, because a
register access crosses between the domains by a level handshake. The
constraints define ``axi_clk`` as generated from the ``clk`` pin, so they take
the edges at the two pins as coincident, and every path between the domains is
timed as synchronous. Skew and jitter between the two pins therefore use up
the clock uncertainty, 250 ps for setup and 50 ps for hold. Keep the skew
between the pins within 50 ps.

The clock reaches the block's registers after the insertion delay of its
tree, whose mean at each corner is given under `Layout figures`_. Balance the
chip's clock so that the registers of the link-layer blocks and of the
AXI4-Lite master are clocked together with the block's own.

``rst_n`` and ``axi_rst_n`` are active low and may change at any time, because
the block synchronizes both assertion and release internally. The ``func``
constraints therefore take both pins as asynchronous (see `Port budgets`_).
Both clocks must run while either reset is asserted, for at least 4 cycles of
``axi_clk``. Keep the link-layer blocks and the AXI4-Lite master in reset
until then, because the block's outputs are not defined before its first reset
has been held that long with both clocks running.

Port budgets
------------

The constraints give each interface a share of its clock period outside the
block. An input may arrive at its pin up to that share after the clock edge
at the block's registers, taken at the mean arrival of the clock there. An
output leaves the same share of the period to the outside. The minimum delay
is 0 ns in every row with a clock, so such an input must not change before
that clock edge.
The constraints take every input as driven by an ``sg13g2_buf_2`` and every
output as loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 14 24 22

   * - ports
     - clock
     - func
     - shift
   * - link ports (``rx<p>_*``, ``tx<p>_*``)
     - ``clk``
     - 3.0 ns of 7.518 ns
     - 8.0 ns of 40 ns
   * - AXI4-Lite (``s_axi_*``)
     - ``axi_clk``
     - 7.0 ns of 15.036 ns
     - 8.0 ns of 40 ns
   * - ``rst_n``
     - none in ``func``, ``clk`` in ``shift``
     - asynchronous, at most 1.5 ns from the pin to the synchronizer
     - 8.0 ns
   * - ``axi_rst_n``
     - none in ``func``, ``axi_clk`` in ``shift``
     - asynchronous, at most 1.5 ns from the pin to the synchronizer
     - 8.0 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``clk``
     - 3.0 ns, ``scan_en`` and ``scan_mode`` held at 0
     - 8.0 ns, ``scan_en`` and ``scan_mode`` held at 1
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``axi_clk``
     - 3.0 ns
     - 8.0 ns

In ``func`` mode the reset pins have no input delay and no hold check. Their
only bound is a maximum delay of 1.5 ns, without clock latency, from each pin
to the first stage of its synchronizer, so you can drive them from any clock
or none. In ``shift`` mode they act on the logic directly through the
synchronizers' bypass and are timed to their clocks like the other ports.

The link and AXI4-Lite outputs change only just after a clock edge, also when
a reset takes effect, because their registers take the reset through their
data path. They reach their reset values one edge after the rest of the logic,
4 cycles after the reset pin falls, within the budgets above.

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 5% on-chip variation.

Link neighbours
---------------

Each link-layer block must follow the rules of the section "Ready, alive
and credits" on the :doc:`interface` page. The main obligations of a sender
are these:

* stop sending within 8 cycles after the router's ``rx<p>_ready`` falls at
  the pins,
* after its own reset, hold ``rx<p>_alive`` low until it has sampled
  ``rx<p>_ready`` low,
* set its credits to 128 per VC when ``rx<p>_ready`` rises, and never send
  without a credit.

As a receiver, the link-layer block drives ``tx<p>_ready`` and
``tx<p>_credit`` by the same rules. It must keep accepting flits for 8 cycles
after it lowers ``tx<p>_ready``, and it must hold ``tx<p>_ready`` low for at
least 8 cycles each time it lowers it, also after a short reset of its own.

A link-layer block that resets in mid-packet, for any length of time, drops
``rx<p>_alive``. The router forwards every flit of the open packet that it
took from that port, then frees the packet's output VC and counts it in
ORPHAN_COUNT, so that traffic from the other inputs to that output VC goes on.
The same happens when a head arrives while a packet is open and is discarded.
The receiver downstream sees the packet end without its tail, and later
another packet's head on that VC.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks and timing
   * - functional, memory BIST included
     - 0
     - 0
     - ``clk`` at 133 MHz and ``axi_clk`` at 66.5 MHz, mode ``func``
   * - scan shift
     - 1
     - 1
     - both clocks at up to 25 MHz (40 ns) with aligned edges, mode
       ``shift``
   * - scan capture
     - 1
     - 0
     - not a mode of the constraints

Tie ``scan_mode`` and ``scan_en`` low in functional operation. ``scan_mode``
opens every clock gate and makes the reset pins act on the logic directly,
without the synchronizers, so hold both resets high while you shift.

Full scan uses ten chains, and no chain mixes clock domains. Each
``scan_out`` has the index of its chain's ``scan_in``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - clock
     - chain
   * - ``scan_in[2k]``, ``scan_in[2k+1]``
     - ``clk``
     - the two chains of pair k (k = 0 to 3)
   * - ``scan_in[8]``
     - ``clk``
     - the top's own logic
   * - ``scan_in[9]``
     - ``axi_clk``
     - the AXI4-Lite slave

The chain lengths are given under `Layout figures`_. The project's scan check
traces every chain on the final netlists and shifts all ten at 40 ns
(:doc:`checks`).

Memory BIST
-----------

The test runs in functional mode through the register port, on all 16 macros
at once. Registers and bits are those of the :doc:`interface` page.

#. Stop the traffic and read STATUS until bit 5 (idle) is set.
#. Write 1 to BIST_CTRL (0x0020). The response is OKAY when the test starts
   and SLVERR when the start is refused, because the router was not idle or
   a test was running.
#. Every ``rx<p>_ready`` falls. The link-layer blocks stop within their
   8-cycle stop time, and the flits that they send in that time are
   forwarded. A packet still open when the stop time has run out ends there
   without its tail (ORPHAN_COUNT counts its output VC), so a link-layer
   block should stop between packets. The rest of a packet that it stopped
   in, sent after the test, is discarded as type errors.
#. Read STATUS until bit 3 (done) is set. Bit 2 is set while the test runs,
   which takes about 2,600 cycles of ``clk`` (about 20 us).
#. Read BIST_RESULT (0x0024). Bit ``2p+w`` is set when the macro of port
   ``p`` holding the low (``w`` = 0, ``code[31:0]``) or high (``w`` = 1,
   ``code[63:32]``) word failed. STATUS bit 4 is set when any bit is.

After the test the buffers are empty, and each link goes through the ready
and alive sequence again before flits flow. The destination tables and the
counters keep their contents. A new start clears STATUS bit 3 and
BIST_RESULT.

Power
-----

The block takes its supply only through the five ``VDD`` and five ``VSS`` taps
on TopMetal2 at its north edge, and you must connect all ten to the chip's
grid. Each tap is 15 um wide and reaches the north die edge. Their positions
and currents are given under `Layout figures`_. The positions move with the
die, so take them from the block's LEF. Inside the block TopMetal2 carries
power only.

The block's static IR budget is 2% at 1.25 times full-load power, of which
0.6% belongs to the partitions and 1.0% to the top at the workload's power.
The drops under `Layout figures`_ are measured from the taps, so the chip's
grid must hold the taps at the nominal supply, and its own drop is counted
separately. The sign-off IR analysis spreads the sign-off power figure of the
``workload`` bench run, which averages the whole run, including table loading
and draining. The full-load figure of the power table covers the run's
measurement window alone and is more than twice as high, so size the chip's
feeds for the full-load figure.

The power table under `Layout figures`_ gives the three workloads of the
statement of work: full load (all eight ports busy with random payload, bench
run ``workload``), two ports busy (``two_ports``) and idle (``idle``). The
figures are estimates. They are taken at the typical corner (1.20 V, 25 C)
with the SRAM's typical Liberty, from the activity of a simulation without
delays of each bench run on the final netlists, over its 4,000-cycle
measurement window, with the extracted parasitics (``make
check-power-workloads``).

Known limits
------------

* The die is 10.02 mm2 against the specification's 9.0 mm2, and the top's own
  logic fills 22.3% (run T17) of the die less the partitions, channels and routing band
  against the requirements' 54%, because the rows beside the loop fence above
  the crossbar strips are blocked (run record *Top outline against 9.0 mm2*).
* A ``tx<p>_credit`` pulse that arrives at a count of 128 in the cycle in
  which a grant spends a credit of that output VC is taken as a credit, not
  counted in CREDIT_EXCESS, so a bogus pulse then overstates the count by one.
* The IR drops are measured at the sign-off power figure, which is below full
  load (see `Power`_).
* The power figures are estimates (typical corner, typical SRAM Liberty and a
  simulation without delays). Flat timing uses the flow's extraction and has
  no typical corner.
* The constraints have no capture mode, so scan capture is not timed.

Layout figures
--------------

These figures come from the routed top of run T17 (the layout that a clean
checkout of commit ``8c9e097`` or later builds) and, where a row says so,
from its partition run P15. They change whenever the layouts are rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - figure
     - value (run T17)
     - source
   * - die
     - 4,308.96 x 2,324.70 um
     - LEF
   * - first link pin (``rx<p>_valid``) of each port
     - x = 31.68, 543.36, 1,106.88, 1,618.56, 2,182.08, 2,693.76, 3,257.28
       and 3,768.96 um for ports 0 to 7
     - LEF
   * - north group
     - x = 1,912.80 to 2,469.12 um, ``clk`` at 2,154.72 um
     - LEF
   * - mean ``clk`` arrival at the top's registers
     - 3.40 ns slow, 2.13 ns typical, 1.40 ns fast
     - sign-off
   * - mean ``axi_clk`` arrival at the top's registers
     - 3.35 ns slow, 2.07 ns typical, 1.37 ns fast
     - sign-off
   * - ``clk`` port registers of both levels
     - within 0.138 ns of their mean (slow corner)
     - ``make check-flat-timing``
   * - scan chains
     - 2,334 and 2,335 flops in each pair, 1,852 in chain 8, 95 in chain 9.
       No chain inverts its data. The longest shifts in 93.4 us at 40 ns.
     - ``make check-scan-frymburk_rtr``
   * - current per rail
     - 87.1 mA at 104.6 mW, the sign-off power figure (typical corner)
     - sign-off IR analysis
   * - static IR drop at that power
     - top 0.271% (3.25 mV) from the taps, each partition 0.143% (P15) from
       the north ends of its straps
     - sign-off

The tap currents are those of the sign-off IR analysis at 104.6 mW, each the
current of the busiest element of the tap's TopMetal2 stub (``make
check-current-density``, which holds every element to the kit's limit; the
busiest is at 8.4% of it).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - tap
     - x (um, run T17)
     - current (mA, run T17)
   * - ``VDD``
     - 215.45
     - 13.2
   * - ``VSS``
     - 646.34
     - 18.3
   * - ``VDD``
     - 1,086.84
     - 16.8
   * - ``VSS``
     - 1,508.14
     - 17.9
   * - ``VDD``
     - 1,929.91
     - 19.7
   * - ``VSS``
     - 2,369.93
     - 20.2
   * - ``VDD``
     - 2,800.82
     - 19.2
   * - ``VSS``
     - 3,231.72
     - 16.5
   * - ``VDD``
     - 3,674.14
     - 18.2
   * - ``VSS``
     - 4,093.51
     - 11.8

The power of the three workloads on the final netlists of T17 and P15, as
described under `Power`_ (run record *Power of the routed router in three
workloads*):

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - workload (run T17)
     - standard cells
     - SRAMs
     - total
     - standard cells against full load
   * - full load
     - 127.9 mW
     - 129.1 mW
     - 257.0 mW
     - 100%
   * - two ports busy
     - 37.0 mW
     - 32.3 mW
     - 69.3 mW
     - 28.9%
   * - idle
     - 5.9 mW
     - 0.003 mW
     - 5.9 mW
     - 4.6%
