Top outline against 9.0 mm2
===========================

The specification's limits hold the top's die to at most 9,000,000 um2. The
routed top of run T7 was 4,308.96 x 2,347.38 um (10.11 mm2). Its width is set
by the four partitions in a row (4 x 1,063.20 um, three 12 um channels and
two 10.08 um margins), so the height must come down to 2,088 um, which leaves
368.7 um above the partitions' north edge at 1,712.34 um for the routing band,
the logic and the north margin. In T7 that space was 627.5 um: a 170.1 um
routing band and a 457.4 um logic band, whose height the loop fence set.

This record first breaks the top's growth down, then gives three attempts at
the smaller outline, each judged at global route on the netlist of T7, and
then the layout that was kept.

Growth from synthesis to the routed layout
------------------------------------------

``make top-growth`` lists the cells of every stage's database and sums what
each stage added over the synthesized netlist. On the layouts of T7 (sources
of ``4373970``) the routed top held 476,113 um2 of cells, 1.82 times its
262,382 um2 after synthesis, or 1.58 times the scan netlist with its port
buffers::

   kind                       stage            cells   area um2  of synth
   repair buffers and gates   eco               7405      74218     28.3%
   repair buffers and gates   cts               3118      28147     10.7%
   scan flops                 all               1915      27856     10.6%
   repair buffers and gates   global_place      1908      19565      7.5%
   diodes                     groute            3292      17919      6.8%
   test and reset trees       stitch             650      12283      4.7%
   port buffers               pins              1274      11558      4.4%
   removed by repair          all               1260     -11371     -4.3%
   repair buffers and gates   placed             998       9671      3.7%
   clock tree                 cts                747       9038      3.4%
   hold buffers               eco                706       6583      2.5%
   hold buffers               groute             407       4549      1.7%
   resizing                   all               1530       3453      1.3%

The largest single share, 74,218 um2, came from the repair on the routed
layout, which aimed setup 1.3 ns past zero. Most of that aim covers a gap
between the repair's own extraction, which reads every net at the rules'
nominal capacitance, and the stages and sign-off, which time the slow corner
with 12% more: on the crossbar's longest nets that gap was 0.56 ns (the
repair read +0.21 ns where the final extraction read -0.35 ns). Aimed 0.2 ns
past zero on the netlist of T7, the repair adds 63 cells (590 um2) and 711
hold buffers, and the routed top holds 393,050 um2 of cells, 1.50 times
synthesis and 1.30 times the scan netlist; the aim is now 0.7 ns, which
covers the gap. By place, the loop grew 1.64 times in T7 and 1.33 times with
the lower aim; the crossbar strips grow most (1.6 to 1.9), because their
outputs cross the routing band to the partitions.

Synthesis aimed at the real period instead of 2 ns short of it saves only
11,777 um2 (4% of the top's own area, 1,089 cells), so that was not pursued.
The diodes (3,292 at the partitions' north pins) and the port buffers follow
from the kit and the interface and stay.

Attempts
--------

Each attempt was run from floorplan to global route with the synthesized
netlist and partition views of T7 and the same stage scripts. Its floorplan
script is kept in a commit of its own, named below, and the overrides given
were set on make's command line. "Placed" is the slack after the placement
repair, "routed" before and after the route step's repair, all at the slow
corner with ideal clocks. Overflow is in tracks at the end of global route.

.. list-table::
   :header-rows: 1

   * - attempt
     - floorplan
     - die (um), area
     - placed WNS (ns)
     - routed WNS before / after repair (ns)
     - overflow
   * - 1, fence through the routing band
     - ``8b4c663``, fence at 0.45 and 4.5 to 1, a 56.7 um pin corridor
     - 4,308.96 x 2,082.78, 8.97 mm2
     - -2.674
     - -2.886 / -1.155
     - 20,967
   * - 2, flat fence for 54%
     - ``8b4c663``, fence at 0.45 and 6 to 1, a 37.8 um pin corridor
     - 4,308.96 x 2,033.64, 8.76 mm2
     - -2.600
     - -4.411 / -1.301
     - 59,028
   * - 3, upright fence in a centre column
     - ``c639c6d``, fence at 0.42 and 2 to 1 (471 x 941 um)
     - 4,779.36 x 1,844.64, 8.82 mm2
     - -1.993
     - -3.176 / -2.124
     - 143,077
   * - fence above the band, as kept but at 0.45
     - ``b6ec5d9``, fence at 0.45 and 2.5 to 1
     - 4,308.96 x 2,298.24, 9.90 mm2
     - +0.181
     - -0.749 / +0.212
     - 0

Attempt 1 extends the loop fence from a corridor above the partitions to the
top of a uniform logic band of 192.8 um, so that the fence spans the routing
band at the middle of the die while the band stays repeater-only on both
sides of it. The crossbar and control wires cross the fence on Metal3 and
Metal5. The fence stands over the north pins of pairs 1 and 2, and their
wires must leave through the corridor, which overflows; the router then
takes wires through the partitions' area::

   [INFO GRT-9011] Tightest area (1728.0, 1684.8) (1756.8, 1713.6) um: 480% of
   what detailed routing can fill; 10.2% of the die is above 100%.

With a 37.8 um corridor and the fence at 4 to 1 the loop closed after repair
(-0.29 ns) but the overflow was 24,076 tracks; the wider corridor of the run
above moved the loop to -1.16 ns (a crossbar path from pair 3 to pair 1 is
the worst end) for 3,100 fewer tracks of overflow. A first run of this
attempt without the corridor missed by 4.1 ns at placement, because repair
buffers of the crossbar inputs of pairs 1 and 2, which could not enter the
fence, were legalized up to 2 mm away, some into the pin strip.

Attempt 2 is attempt 1 with the fence sized for 54% of the whole logic band
(143.6 um high, 1,498 x 276 um). The loop's paths from one input's queue to
another's request registers then span the flat fence; after repair 300 ends
still fail, the worst from a queue's valid bit to the register file's read
data::

   Startpoint: u_alloc_ctrl.g_port[5].g_input_vc[0].valid_q[3]$_DFF_PP0_
   Endpoint: u_csr.access_rdata[10]$_DFFE_PP0P_
   -1.301   slack (VIOLATED)

Attempt 3 moves pairs 2 and 3 east by a 482.4 um column that holds the loop
fence upright against a 102 um routing band, with the logic of no single
group below the fence. The die is the smallest in area, but every wire
between the loop, the register file and the partitions' north pins enters the
column through its 482 um top edge, which overflows tenfold::

   [INFO GRT-9011] Tightest area (2635.2, 1684.8) (2664.0, 1713.6) um: 1125% of
   what detailed routing can fill; 26.8% of the die is above 100%.

and the loop, stretched over 941 um, misses by 2.1 ns after repair.

Pictures of each attempt at global route are
``top_outline_attempt1.png`` to ``top_outline_attempt3.png``, and maps of
their overflow over the die (each overflowing gcell edge in red, the
partitions in blue, drawn by ``scripts/congestion_map.py`` from the router's
congestion report) are ``top_outline_congestion1.png`` to
``top_outline_congestion3.png``.

Layout kept
-----------

None of the three attempts routes, so the floorplan of T7 is kept. A fence at
0.45 and 2.5 to 1 (``b6ec5d9``, 9.90 mm2) placed at +0.18 ns and closed at
global route with the route step's repair (+0.21 ns), and at 3 to 1 (9.76
mm2) the placed loop missed by 0.83 ns and closed only after that repair
(+0.16 ns). Two things then took the fence back to 0.40, once the new RTL
and the routed repair's final aim were in:

* The routed repair must aim 0.7 ns past zero, not 0.2 ns (see above), which
  adds 47,492 um2 to the routed top; the top then grows 1.49 times from the
  scan netlist, the loop 1.53 times, the logic of no single group 1.70 times
  and the crossbar strips 2.0 to 2.3 times.
* The top's own logic may fill at most 54% of its placeable rows. With the
  fence at 0.45 the routed loop filled 61% of it and the top 59.1% of its
  rows. At 0.40 the loop fills about 54%, and the regions outside the fence
  are sized at a growth of 1.75.

The routed top of the sources of this record (fence 1,086 x 435 um) is
4,308.96 x 2,324.70 um (10.02 mm2, 1.85 to 1), 0.09 mm2 smaller than T7.
Its own logic fills 49.2% of the placeable rows and 21.2% of the die less
partitions, channels and routing band, and the flow reads +0.381 ns setup and
+0.125 ns hold. The outline stays above the specification's 9.0 mm2, and the
goal is listed in ``signoff/pending``.

What limits the outline is that the loop needs a compact fence of about
410,000 um2 next to the partitions' north pins, and every partition needs
its north edge free of logic for the wires of its pins. With the partitions
in a row, the fence can only stand above the routing band, and the band and
the fence together need about 580 um above the partitions. Two ways out were
identified and not tried: partitions whose north pins lie on their outer
halves, pairs 2 and 3 mirrored, so that the fence can stand on the inner
halves of pairs 1 and 2 down to their edge (this needs TopMetal1 supply
straps at half the pitch apart, so that a mirrored partition's straps still
meet the top's end to end); and a smaller loop by a change of the RTL.

Not checked
-----------

The attempts were judged at global route only, and none went through clock
tree, detailed routing or sign-off. Attempt 1 was not tried with a fence that
admits repeaters, and attempt 3 not with the register file above the band.
No attempt was reviewed by anyone who had no part in it, because none was
adopted and the kept layout keeps the floorplan of the specification.
