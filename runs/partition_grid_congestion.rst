Partition global route overflow from the power grid
===================================================

The port pair overflowed at global route by about 34,000 gcell edges, almost
all on the vertical layers (Metal2 and Metal4). The record "Partition macro
layout at global route" suspected the tie cells of the SRAM pins. They were
not the cause: the stitched
database already held one tie cell for each of the 792 tied SRAM pins, each
beside its pin.

Cause
-----

A map of the congestion report showed the vertical overflow as horizontal
lines across the whole central region, one every 60.48 um, which is the
pitch of the Metal5 straps. The grid joined the Metal1 rails to Metal5, and
its straps lay on top of rails. Because rails and straps run in the same
direction, the grid generator filled the whole overlap with stacked vias,
so every strap carried a wall of via metal on Metal2, Metal3 and Metal4 that
no vertical route could cross. The grid report of that run also listed
1,260 rail vias to TopMetal1 as obstructed by the straps.

Fix
---

The rails are now tied to TopMetal1 alone, with via stacks at most two cuts
wide, and Metal5 is tied to TopMetal1 only. The Metal5 straps were moved off
the rails (offset 5.67 um, so that each 1.8 um strap sits midway between two
rails). Without that move the grid generator stopped with PDN-0179 on
unconnected rail channels. The grid keeps its Metal5 and TopMetal1 straps
and their widths.

Both columns below come from the same netlist and placement scripts, routed
before the clock tree with the layer adjustments of that time (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15).

.. list-table::
   :header-rows: 1

   * - figure
     - rails tied to Metal5
     - rails tied to TopMetal1
   * - overflow, gcell edges (Metal2 / Metal3 / Metal4 / Metal5)
     - 34,823 (17,032 / 1,245 / 16,076 / 470)
     - 1 (0 / 0 / 1 / 0)
   * - Metal2 / Metal4 capacity, tracks
     - 69,152 / 210,115
     - 115,104 / 287,969
   * - tightest gcell
     - 212% at (892.8, 1152.0)
     - 90% at (345.6, 1051.2)
   * - wire length (um)
     - 3,167,448
     - 2,562,370
   * - worst setup slack at global route (ns)
     - +0.010
     - +0.379

Report lines of the first run::

   Metal2           69152         57505           83.16%             0 / 13 / 17032
   Metal4          210115        107434           51.13%             0 /  9 / 16076
   [INFO GRT-9011] Tightest area (892.8, 1152.0) (921.6, 1180.8) um: 212% of what detailed routing can fill; 3.7% of the die is above 100%.

After the clock tree, with Metal2 at 0.55 and Metal4 at 0.10, global route
ends with no overflow.
