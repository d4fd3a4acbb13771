Top power grid
==============

The top's grid is built after the placement regions, in ``flow/top_pdn.tcl``.
Metal1 rails follow the top's own rows. TopMetal1 straps, 5 um wide and 5 um
apart, repeat every 34 um over the whole core and stop at the partitions'
outlines. TopMetal2 carries only supply and runs east to west in 10 um straps,
5 um apart:

* one pair inside the partitions, ending 5 um below their north edge, which
  is the only TopMetal2 over them,
* nine pairs over the routing and logic bands at a pitch of 60.57 um, the
  first 5 um above the partitions' north edge,
* the supply bus, two 20 um straps (VDD below VSS) whose top lies 10 um below
  the north die edge.

The core grid joins Metal1 to TopMetal1 and TopMetal1 to TopMetal2. The
partitions have a macro grid with only the TopMetal1 to TopMetal2 connection,
so their TopMetal1 supply pins are joined at the inside pair and nowhere
else, which is at their north ends as the specification (Power grid) asks.

Cause and fix
-------------

The first version joined the inside pair to the rest of the grid only where a
TopMetal1 strap of the 34 um pattern happened to fall in a 20 um channel
between two partitions. With the partitions 1,044.96 um wide that held. With
the partition views of 1,037.76 um no strap fitted a channel, and the grid
check failed on both nets, with the four partitions' supply pins and the
inside strap as one part cut off from the rest.

A strap pattern that lines up with every partition's pins is not possible on
one pitch, because the partitions repeat every 1,057.92 um, which is not a
multiple of 34 um, and they must stay on the 0.48 um track grid. The inside
pair is now joined to the band's first pair by TopMetal2 feeds, 10 um wide,
eight of each net over every partition. A VDD feed rises from the inside VDD
strap through a gap in the inside VSS strap, and a VSS feed rises from the
inside VSS strap through a gap in the band's first VDD strap. Each gap is put
where the strap it cuts has no via. The taps are drawn the same way: each is a
15 um TopMetal2 stub from the north die edge to its own bus strap, and the VDD
taps pass through gaps in the VSS bus.

.. list-table::
   :header-rows: 1

   * - check
     - first version
     - with feeds
   * - VDD connectivity
     - the partitions' pins and the inside strap cut off
     - all shapes connected
   * - VSS connectivity
     - the partitions' pins and the inside strap cut off
     - all shapes connected

Taps
----

The taps alternate along the north edge, five of each net, each at the free
spot nearest an even spacing of the die width. For the drop analysis the
sign-off configuration takes them as its sources, on TopMetal2 1 um inside
the die edge (x, y in um, die of 4,231.68 x 2,237.76 um)::

   sources.VDD = [["TopMetal2", 215.42, 2236.76], ["TopMetal2", 1065.12, 2236.76], ["TopMetal2", 1915.30, 2236.76], ["TopMetal2", 2765.47, 2236.76], ["TopMetal2", 3584.93, 2236.76]]
   sources.VSS = [["TopMetal2", 634.75, 2236.76], ["TopMetal2", 1481.09, 2236.76], ["TopMetal2", 2327.42, 2236.76], ["TopMetal2", 3173.76, 2236.76], ["TopMetal2", 4020.10, 2236.76]]

These positions move with the die, so they are to be read again from the
grid step's log whenever the partition or the floorplan changes.

Open
----

The static drop has not been analysed, because the top has no power figures
yet, and neither has current density in the feeds and taps. No DRC has been
run on the grid. TopMetal1 and TopMetal2 have a minimum density of 25% in the
kit's rules, which the partitions' area will not meet on TopMetal2 without
fill. The specification describes TopMetal1 straps that continue the
partitions' straps at their north edge; this grid joins them through the
TopMetal2 pair and feeds instead, for the reason above.
