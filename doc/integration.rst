Integration
===========

The router is delivered as one hard block, ``frymburk_rtr``. In the floorplan
of the last recorded run (T7 of the run table) it is 4,308.96 x 2,347.38 um.
Its size follows the partition's, so it changes by some tens of micrometres
whenever the partition is sized again. The block contains
four placed instances of the partition ``rtr_port_pair``, and you integrate
only the top. Place the block with its south edge against the eight link-layer
blocks, which abut it, and treat it as blocking every layer. The pin behaviour
and the registers are given on the :doc:`interface` page.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - ``frymburk_rtr``
     - ``rtr_port_pair``
   * - GDS
     - merged with the partitions and the SRAM macros
     - the partition with its four macros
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
     - ``func`` and ``shift`` modes
     - ``func`` and ``shift`` modes

The partition's views are delivered for timing the top hierarchically. For
chip integration you need only the top's. ``make handoff`` builds both levels
and collects their views in ``build/handoff``. Each Liberty file is written in
a session with only its own corner loaded, from the SDC without its
``set_driving_cell`` lines, and the top's timing model holds the partitions
through their own views, in ``func`` mode. The SPEF is the flow's extraction
at nominal capacitance; the sign-off command scales it by 1.12 at the slow
corner and 0.88 at the fast.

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
       its partition, about 3.5 um pitch
   * - AXI4-Lite slave
     - north
     - 120
     - in one group of 146 pins at 3.84 um pitch, from x = 1,912.56 to
       2,469.36 um
   * - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
     - north
     - 4
     - in the same group, ``clk`` at x = 2,154.48 um, the middle of the
       edge
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - north
     - 22
     - in the same group
   * - ``VDD``, ``VSS``
     - north
     - 5 + 5
     - TopMetal2 taps along the edge (see `Power`_)

The positions are those of run T7. Every signal port but the clocks,
``scan_en`` and ``scan_mode`` meets exactly one buffer (``sg13g2_buf_2``)
inside the block, so its load and drive are that buffer's. Within a port the link
pins run from west to east in this order, and the bits of a bus in ascending
order:

#. ``rx<p>_valid``, ``rx<p>_vc``, ``rx<p>_type[1:0]``, ``rx<p>_code[63:0]``,
   ``rx<p>_alive``, ``rx<p>_ready``, ``rx<p>_credit[1:0]``
#. ``tx<p>_ready``, ``tx<p>_credit[1:0]``, ``tx<p>_alive``, ``tx<p>_valid``,
   ``tx<p>_vc``, ``tx<p>_type[1:0]``, ``tx<p>_code[63:0]``

The link-layer blocks must use the same order from west to east on their
north edges, so that each link wire is a straight vertical stub.

Clocks and resets
-----------------

``clk`` runs at 133 MHz (7.518 ns). ``axi_clk`` must be ``clk`` divided by 2
from the same source, with its rising edges aligned with rising edges of
``clk`` at the block's pins. The paths between the two domains are timed as
synchronous, and any skew between the two pins uses up part of their 250 ps
setup and 50 ps hold uncertainty.

``rst_n`` and ``axi_rst_n`` are active low and may change at any time, because
the block synchronizes both assertion and release internally. Both clocks must
run while either reset is asserted, for at least 4 cycles of ``axi_clk``. Keep
the link-layer blocks and the AXI4-Lite master in reset until then, because
the block's outputs are not defined before its first reset has been held that
long with both clocks running.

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

A link-layer block that stops in mid-packet and stays in reset leaves the
output VC of that packet owned by its input VC. Traffic from the other inputs
to that output VC then waits until the block sends a head on the same VC
again or the router's core is reset.

Scan
----

Scan shift runs at up to 25 MHz on both clocks, with ``scan_mode`` and
``scan_en`` high. In functional operation tie both low. In ``scan_mode`` the
reset pins act on the logic directly, without the synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - clock
     - chain
   * - ``scan_in[2k]``, ``scan_in[2k+1]``
     - ``clk``
     - pair k (k = 0 to 3)
   * - ``scan_in[8]``
     - ``clk``
     - top
   * - ``scan_in[9]``
     - ``axi_clk``
     - AXI4-Lite slave

Each ``scan_out`` has the index of its chain's ``scan_in``.

Power
-----

The block takes its supply only through the five ``VDD`` and five ``VSS`` taps
on TopMetal2 at its north edge, and you must connect all ten to the chip's
grid. Each tap is a TopMetal2 stub 15 um wide at the die edge. In run T7 the
taps are centred at these distances from the west edge:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - net
     - x (um)
   * - ``VDD``
     - 215.45, 1,086.84, 1,929.91, 2,800.82, 3,674.14
   * - ``VSS``
     - 646.34, 1,508.14, 2,369.93, 3,231.72, 4,093.51

The positions move with the die, so take them from the block's LEF. Inside
the block TopMetal2 carries power only. The block's static IR budget is 2% at
1.25 times full-load power, of which 1.0% belongs to the partitions and 0.6%
to the top at the workload's power. In run T7 the top dropped 0.286% from the
taps and each partition 0.154% from the north ends of its straps. The chip's
grid must therefore hold the taps at the nominal supply, and its own drop is
counted separately.
