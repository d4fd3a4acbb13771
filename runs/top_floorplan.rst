Top floorplan against the 54% target
====================================

The specification (Floorplan of the top) sizes the logic band for 54%
utilization of the top's own cells over the placeable area. The allocation
loop, however, needs a compact fence, and a fence of 0.5 cell density and an
aspect of 2.5 to 1 is about 390 um tall. A band of that height over the whole
4,240 um width held the top's cells at 20% (run C below), so most of its rows
were empty.

Three ways out were taken through placement and global route with the same
netlist (19,304 cells, partition views of the placed partition, 1,044.96 x
1,663.2 um) and the same stage scripts:

* Cut wings (A). The band keeps the fence's height only over a central
  column, which holds the fence and, on both sides of it, the logic that
  belongs to no fence (register file, AXI4-Lite slave, BIST control). Over
  the rest of the width only the crossbar output strips remain, each sized
  for the target, and hard placement blockages cover the rows above them.
  The channels between the partitions get hard blockages too, since they
  hold no logic.
* A flatter fence (B). The fence is drawn at 5 to 1, which lowers the band
  to 276 um, with the wings cut as in A.
* A band of the target's height (D). A fence 18 to 1 would fit a uniform band
  of 147 um, but it is 2,537 um wide and lies over the whole of pairs 1 and 2,
  which leaves their crossbar outputs no room. The floorplan script refuses
  it, and it was not placed.

Results
-------

Timing is at the slow corner with ideal clocks, scan flops, 5% OCV and the
setup uncertainty. "Before repair" is the first estimate on the global
routes, and "after repair" follows the setup repair of the route step
(see the route record). Utilization is the project's own measure of cells
outside the routing band over the placeable rows, at placement.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - placeable (um2)
     - utilization
     - placed WNS (ns)
     - routed WNS before / after repair (ns)
     - routed TNS after repair (ns)
   * - C, full band
     - 4,260 x 2,242
     - 1,650,926
     - 20.0%
     - +0.659
     - -0.533 / +0.247
     - 0.000
   * - A, fence at 0.50, wings for 54% at a growth of 1.12
     - 4,260 x 2,242
     - 597,544
     - 54.4%
     - +0.411
     - -0.747 / +0.213
     - 0.000
   * - A, fence at 0.48, wings for 54% at a growth of 1.16
     - 4,260 x 2,249
     - 618,416
     - 52.7%
     - +0.665
     - -0.805 / +0.200
     - 0.000
   * - B, fence at 5 to 1
     - 4,260 x 2,128
     - 595,727
     - 56.6%
     - +0.553
     - -2.404 / -0.402
     - -151.090

No run overflowed at the end of global route. Run B used 35% of all tracks
against 27% for A and C, and its worst loop path before repair was 1.6 ns
worse than A's, from a queue's valid bit to the replicated request registers
of another input::

   Startpoint: u_alloc_ctrl.g_port[7].g_input_vc[1].valid_q[0]$_DFF_PP0_
   Endpoint: u_alloc_ctrl.g_port[5].g_input_vc[1].request_a_q$_DFF_PP0_
   -2.404   slack (VIOLATED)

At least 300 endpoints of B failed before repair, against 145 in the final
run of A.

A flatter fence therefore costs the loop more than the die height it saves.
Cutting the wings keeps the fence of C and loses about 0.3 ns of routed slack
before repair, which the route step's repair recovers in full.

Choice
------

Layout A is kept, with the fence at 0.48 and a growth of 1.16. The first A
run ended 0.4 points over the limit, because the scan enable and reset trees
and the repair add about 16% to the synthesized area, and the fence alone
came to 54.8%.

The sizes follow from the floorplan script's own sums of the synthesized
cells, each flop counted as its scan twin. With the partition views of the
final run (1,037.76 x 1,651.86 um) they are:

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - loop cells
     - 186,094 um2
     - allocators, ``rtr_alloc_ctrl`` and the logic that reaches only them
   * - free cells
     - 69,423 um2
     - logic of no single group
   * - crossbar output cells
     - 8,669 to 8,840 um2 a pair
     - each pair's output registers and their select logic
   * - loop fence
     - 977 x 397 um
     - 186,094 / 0.48 at 2.5 to 1
   * - logic band
     - 396.9 um
     - the fence's height, above the 148.2 um that the whole width would need
   * - free column
     - 1,353.6 um wide
     - the fence and 69,423 x 1.16 / 0.54 / 396.9 um on each side, split evenly
   * - crossbar strips
     - 18.9 um over pairs 0 and 3, 52.9 um over pairs 1 and 2
     - each pair's cells x 1.16 / 0.54 over the width left outside the column
   * - placeable area
     - 617,190 um2
     - rows outside the routing band, less the blocked wings

The placed result on those views::

   utilization: PASS logic band: 325168 um2 of cells over 617190 um2 placeable, 52.7%, limit 54%
   utilization: PASS routing band: 19144 um2 of repeaters over 700460 um2 of rows, 2.7%, 0 other cells
   utilization: PASS fence loop: 205022 um2 of cells in 387882 um2, 52.9%, 0 outside

The floorplan and scan check reads 55.8% for the same layout, because it
counts the repeaters in the routing band as well. Both measures are within
their limits.

Open
----

The empty wings cost die area. The die stays as tall as the fence needs,
about 2,240 um, and the 1.05 mm2 above the crossbar strips carries only the
power grid and the wires to the north pins. A lower die needs a loop that places
well at a flatter aspect, which run B shows it does not today.

The growth factor is measured, not derived. A clock tree and the repairs of
a full flow will add cells that these runs do not have, so the margin under
54% must be checked again once the top is routed in detail.
