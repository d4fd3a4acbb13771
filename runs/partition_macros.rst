Partition macro layout at global route
======================================

The port pair holds four buffer SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``,
702.83 x 136.97 um, every signal pin on one long edge). Two layouts were
taken from the same netlist through floorplan, pins, power grid, scan swap,
global placement, scan stitching and global route, each with the stage
scripts of ``flow/`` and ``MACRO_LAYOUT`` as the only difference:

* ``columns``: the macros are turned into a column on the west edge for
  local port 0 (R90) and one on the east edge for port 1 (R270), two macros
  high, pins facing the central region.
* ``stack``: the macros stay upright in one column in the middle of the core,
  four high, each port's low and high word facing each other across a 60 um
  channel (low word MX, high word R0).

Both cores are 1,025 x 1,639 um at 52% of cells and macros, with the read
data (XO) registers held beside their macro pins through global placement.
Global route ran with the layer adjustments of ``flow/global_route.tcl``
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) and ``-allow_congestion``,
so that both results could be measured. Timing is at the slow corner with
ideal clocks, scan flops, clock gates, 5% OCV and the setup uncertainty.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - columns
     - stack
     - columns, halo 20 um
   * - WNS after stitching, placement estimate (ns)
     - +0.478
     - -0.123
     - +0.467
   * - TNS after stitching (ns)
     - 0.000
     - -0.607
     - 0.000
   * - global route overflow (gcell edges, total)
     - 34,230
     - 37,630
     - 34,276
   * - overflow on Metal2 / Metal4
     - 16,504 / 16,222
     - 17,128 / 18,357
     - 17,086 / 14,961
   * - global route wire length (um)
     - 3,176,847
     - 3,525,711
     - 3,268,066
   * - WNS after global route (ns)
     - -0.134
     - -0.442
     - -0.444
   * - TNS after global route (ns)
     - -0.134
     - -0.829
     - -1.020

The stack lengthens every path between the south link pins, the macros and
the north crossbar pins, because each port's traffic has to pass the 703 um
wide stack at its sides. Its wire is 11% longer and its overflow 10% higher,
and it misses timing already at placement. The turned columns are kept, with
the 10 um halo, since a 20 um halo gained nothing in overflow and lost
timing.

Open
----

Both layouts overflow, mostly on the vertical layers. The router names the
tightest gcells at the pin edges of port 1's macros, for example::

   [INFO GRT-9011] Tightest area (892.8, 547.2) (921.6, 576.0) um: 197% of what detailed routing can fill; 3.3% of the die is above 100%.

About 200 pins of each macro are tied to a constant (byte masks, port B's
write data, the BIST masks and data, the delay pins), and placement shares
each tie cell among many pins, so those nets run along the pin edge on
Metal2 and Metal4. With lighter adjustments (Metal2 and Metal3 at 0.3) the
overflow falls only to 27,482, with the same hot spots. A tie cell beside
each tied pin is the next step to try. No detailed route has been run on
either layout.

The overflow came from the power grid, not from the tie cells. The record
"Partition global route overflow from the power grid" gives the cause and
the fix.
