Top clock tree, routing and GDS
===============================

The top was taken from its global route to GDS in five new stages: the clock
tree (``flow/top_cts.tcl``), global route with antenna diodes
(``flow/top_groute.tcl``), detailed route (``flow/top_droute.tcl``), fill
(``flow/top_fill.tcl``) and a repair on the routed layout
(``flow/top_eco.tcl``), then final timing (``flow/top_final.tcl``) and the
stream (``flow/top_gds.py``). The runs used snapshots of the partition views
taken at three times of the partition's own closure. The first view changed the
partition from 1,037.76 x 1,651.86 um to 1,063.2 x 1,693.44 um, so the top was
rebuilt from its floorplan. The results below are from the last snapshot
(views written at 07:53, the same as those of 08:29), on which the die is
4,333.44 x 2,279.34 um.

Clock tree
----------

The first tree of ``clk`` had 697 buffers, 16 levels, 153,036 um of wire and a
slew of 298.8 ps at a register, with registers from 0.84 to 3.53 ns at the slow
corner. The latest registers sat in the loop fence, and their buffers had been
legalized outside it::

   clockgate$_52            at (1995.84, 2199.96)  in the fence
   clkbuf_0__01104_         at (1990.56, 1829.52)  below the fence
   clkbuf_leaf_0__01104_    at (1615.20, 2184.84)  west of the fence

The tree's buffers belong to no fence, and legalization keeps every cell that
is not a member out of a fence. The tree step now removes the fences first,
since they have done their work in placement. The tree then had 574 buffers,
76,618 um of wire and 127.4 ps of slew at a register.

The partitions' registers lie 1.43 to 1.82 ns behind their clock pin at the
slow corner (the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the
view). Each partition is now fed by a chain of its own, eight ``sg13g2_buf_8``
from the ``clk`` port down the logic band and along the routing band to its
north pin, with pads that bring the nearer pairs to the latest. Two delay
chains of ``sg13g2_buf_2`` at the ports set the balance: one ahead of the top's
register tree, up to the partitions' registers, and one ahead of ``axi_clk``,
up to ``clk`` at the crossing registers of ``u_csr`` and ``u_axil_slave``. On
the first tree ``axi_clk`` reached its registers about 1.5 ns before ``clk``
reached ``u_csr``. Hold repair after that tree added 199 buffers, and 20 once
the chain was in.

The balance set on estimated wires does not hold once the wires are
extracted. On the second snapshot the top's registers came out at 3.33 ns
against 2.96 ns for the partitions' registers, and the link outputs
(``tx*_alive``) failed hold at the fast corner by 0.066 ns. The routed-layout
stage therefore sets both chains again on extracted wires. It pads every
partition while the top's registers are late and grows the register chain
while they are early, and it aims the top's registers 0.05 ns after the latest
partition's registers, because the link inputs keep less hold margin than the
link outputs. At 0.05 ns the link inputs of ``u_pair0`` missed hold by
0.027 ns at the fast corner, at 0.15 ns they keep 0.010 ns. The 1,152 nets that join a partition straight to a port are kept
from repair, since no row lies near them for a hold buffer. An earlier repair
that could buffer them put a hold cell in the band on ``tx7_code[6]``, whose
partition pin then drove 0.448 pF, and the output arrived at 9.49 ns.

.. list-table::
   :header-rows: 1

   * - tree, slow corner
     - first
     - final
   * - ``clk`` buffers, wire
     - 697, 153,036 um
     - 571, 79,039 um
   * - slew at a register
     - 298.8 ps
     - 127.5 ps
   * - top's registers against partitions' registers, estimated wires
     - 0.84 to 3.53 ns, partitions' pins from 0.75 ns
     - mean 2.98 ns against 2.98 ns
   * - the same, extracted wires
     -
     - mean 3.47 ns against 3.35 ns at the latest partition (aimed 0.15 ns apart)
   * - ``axi_clk`` against ``clk`` at the crossings
     - about 1.5 ns early
     - 0.02 ns late, after 24 buffers
   * - partition chains, pads, register chain
     - none
     - 8 buffers, 3 or 4 pads, no register chain (after the repair stage)

Routing
-------

The IHP notes' layer adjustments of 0.65, 0.5 and 0.15 overflowed the global
route, with 21,662 tracks over at the first route. Even 0.3 on Metal2 and 0.15
on Metal3 left 45, where the crossbar turns up into the logic band, so the top
routes on full capacity, on which the band was sized. A hold repair with a
0.1 ns margin at global route overflowed the incremental route at the mouths of
the channels between the partitions (23 tracks), so the global route repairs
hold to zero only and the margin is added on the routed layout.

Each partition input that top logic drives and each gate that a partition
drives got an ``sg13g2_antennanp`` before global routing, 2,053 diodes in all
(780 at inputs, 1,273 at gates). The antenna check found 0 net violations after
detailed routing and after the repair.

Timing on extracted wires is read from the SPEF written by the extraction.
Extraction alone left the timing corners with pin loads only::

   extraction in memory    0.033   clkbuf_8_0__f_clk/X   cap (pF)
   SPEF read back          0.253   clkbuf_8_0__f_clk/X

and reported a setup slack of +1.733 ns where the SPEF gave -0.514 ns. The
SPEF is read at each corner with its capacitance scaled by 1.12 (slow) and
0.88 (fast), the spread that the sign-off timing help gives for the kit's
nominal rules. The sign-off timing group still found the crossbar paths 0.3 to
0.5 ns worse than the flow's own timing on the scaled wires (+1.035 ns against
+0.510 ns on the delivered layout), so the repairs ahead of
detailed routing aim at 0.5 ns of setup slack on estimated wires, and the
routed-layout repair at 1.3 ns on its own nominal extraction.

The routed-layout repair uses the router's repair of routed timing, which
extracts, repairs and routes in rounds. Its command comes from the tools
include as ``TOP_ECO_REPAIR``, and the stage stops without one. With a target
of 1.0 ns it stopped after two rounds, and sign-off's timing still missed
setup on four crossbar ends. With 1.3 ns and rounds for any gain it kept six
rounds and added 5,169 buffers and 21 hold cells and resized 3,707 cells. That
closes sign-off's setup, at the price of the area in the table below.

Every net that the flow creates is named apart from its cell (``_output``).
With a net and a buffer of one name, sign-off's timing read the partitions'
clock chains with pin loads only (8.2 fF on each chain net, 26 to 42 fF once
renamed), which put the partitions' clocks 0.34 ns early at the slow corner. The scan enable and
reset trees were renamed the same way.

Results
-------

Timing is at the slow corner for setup and the fast corner for hold, both
with 5% OCV and the uncertainties of the constraints. Cells and area are the
top's own, without the partitions and the fill cells.

.. list-table::
   :header-rows: 1

   * - stage
     - wires
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - router DRC
     - cells
     - area (um2)
   * - placed
     - estimated, ideal clocks
     - +0.835
     - 0.000
     -
     -
     -
     - 23,889
     - 339,587
   * - global route
     - global routes, ideal clocks
     - +0.178
     - 0.000
     -
     - 0
     -
     - 23,889
     - 339,977
   * - clock tree
     - estimated
     - +0.779
     - 0.000
     - +0.101
     -
     -
     - 24,570
     - 346,157
   * - global route after the tree
     - global routes
     - +0.265
     - 0.000
     - -0.026
     - 0
     -
     - 26,733
     - 359,511
   * - detailed route
     - extracted, corner RC
     - -0.806
     - -56.168
     - +0.060
     -
     - 0
     - 26,739
     - 359,543
   * - repair, clocks balanced again
     - extracted, corner RC
     - -0.816
     - -57.420
     - +0.006
     -
     -
     -
     -
   * - final, repair aimed at 1.0 ns
     - extracted, corner RC
     - +0.320
     - 0.000
     - +0.010
     -
     - 0
     - 26,884
     - 363,738
   * - final, repair aimed at 1.3 ns (delivered)
     - extracted, corner RC
     - +1.035
     - 0.000
     - +0.008
     -
     - 0
     - 31,980
     - 430,951

The global route after the tree misses hold by 0.026 ns on link inputs, which
are kept from repair and are balanced on the routed layout. The closest hold
ends at the final stage are the link inputs (``u_pair0/rx1_valid``,
+0.008 ns) and the crossings into ``u_axil_slave`` (+0.091 ns). The cells
include 2,062 diodes. Signal routing reaches TopMetal1 at most.

Sign-off, run by groups on the delivered layout (``--only``), gave:

.. list-table::
   :header-rows: 1

   * - group
     - repair aimed at 1.0 ns
     - repair aimed at 1.3 ns
   * - slack
     - FAIL, setup -0.138 ns at slow, 4 of 5,304 ends (``u_pair1/xin0_code[41]`` to ``u_pair2/xout0_code[41]``)
     - PASS, 48 of 48: setup +0.510 ns, hold +0.074 ns
   * - clocks
     -
     - PASS, 16 of 16: latency 3.42 ns, skew 0.39 ns, clock slew 92 ps
   * - electrical
     - FAIL: slew at ``u_pair1/scan_mode`` 0.916 ns and ``u_pair1/xin0_code[0]`` 0.763 ns, no buffer at 1,218 ports
     - FAIL: slew at ``u_pair1/scan_mode`` 0.937 ns (limit 0.7485 ns), no buffer at 1,218 ports
   * - placement, macros, antenna, routing
     - PASS (routing on the layout before the nets were renamed)
     - PASS, routing 6 of 6 items

The project's utilization script, which is written for
the placed top, reads the logic band of the delivered layout at 66.1% against
54% (56.6% with the repair aimed at 1.0 ns), and finds logic cells in the
routing band.

The GDS merges the kit's cells, the SRAM and the partition's own GDS. Its
script fails on a cell left without layout, on a partition count other than
four and on a shared cell whose layout differs between the partition and the
kit. Each was seen to fail: without the partition's GDS (``rtr_port_pair``
empty), with a wrong partition name (0 instances), and with a partition GDS
in which ``sg13g2_inv_1`` had a stray shape. The repair stage fails on a signal
net without wire, seen on a copy with four unrouted clock pads.

Open
----

The delivered layout holds the limits of timing only with 5,169 repair
buffers, which take the top's own cells to 31,980 against the ceiling of
32,000 and the logic band to 66.1%. The crossbar's long wires are driven by
small cells (``rebuffer1481``, an ``sg13g2_buf_2`` driving 362 fF, 2.08 ns),
and a repair of slew and load ahead of routing, limited to the band's
repeaters, is the next step. The 1,218 ports have no buffer, and the rows below
the partitions, which were removed, would have to hold those of the link
ports. ``u_pair1/scan_mode`` breaks the partition's slew limit.

The kit's density rules fail on a stream of an earlier snapshot (run by hand
with the kit's density deck, ended at 25 minutes while writing the window
markers): AFil.g and AFil.g2 (Activ), M1.j to M5.j (global metal) and
M1Fil.h and M2Fil.h (windows). No fill has been added. Sign-off's drc, lvs,
grid, ir and power groups have not been run on the routed top. The partition's views may change again, and
the stages then run anew from the floorplan, in about eight minutes.
