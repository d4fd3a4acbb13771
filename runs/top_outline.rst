Top outline against 9.0 mm2
===========================

The specification's limits hold the top's die to at most 9,000,000 um2. The
routed top of run T7 was 4,308.96 x 2,347.38 um (10.11 mm2). Its width is set
by the four partitions in a row (4 x 1,063.20 um, three 12 um channels and
two 10.08 um margins), so the height must come down to 2,088 um, which leaves
368.7 um above the partitions' north edge at 1,712.34 um for the routing band,
the logic and the north margin. In T7 that space was 627.5 um: a 170.1 um
routing band and a 457.4 um logic band, whose height the loop fence set.

This record first breaks the top's growth down, then gives the attempts at
the smaller outline (the first three judged at global route on the netlist
of T7, the fourth and fifth routed), and then the layout that was kept.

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
   * - 4, fence on the partitions' free edges, pairs 0 and 2 mirrored
     - ``d21cbd0``, fence at 0.42 (1,249 x 363 um), partitions with a 75 um
       feed-through channel
     - 4,308.96 x 2,086.56, 8.99 mm2
     - +0.365
     - -2.770 / -1.202
     - 3 (after the clock tree)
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

Attempt 4 takes the first of the two ways out named below. Each partition
groups its 401 north pins at the west end of its north edge, two Metal4
tracks apart, and the top mirrors pairs 0 and 2, so that the pins of pairs 0
and 1 (668.97 to 1,489.59 um) and of pairs 2 and 3 (2,819.37 to 3,639.99 um)
form two groups with a 170 um routing band over each. The 1,249 um of the
partitions' edge between the groups carry no pins, and the loop fence stands
there, on the partitions' edge, as tall as a logic band of 96 rows, the most
that keep the die within 9.0 mm2. For a mirrored partition's straps to meet
the top's, the partitions' ``VDD`` TopMetal1 straps lie half a pitch from
their ground straps. The steps, each judged on the netlist of T8 with the
same partition views unless said:

.. list-table::
   :header-rows: 1

   * - step
     - change
     - placed WNS (ns)
     - routed WNS before / after repair (ns)
     - overflow
   * - 4a
     - fence at 0.45, 336 um high, die 8.88 mm2
     - -0.785
     - -3.253 / -1.098
     - 15,235
   * - 4b
     - fence at the band's full 363 um (0.416), die 8.99 mm2
     - +0.437
     - -2.512 / -0.541
     - 7,948
   * - 4c
     - fence at 0.38, wider by 113 um on each side above the bands
     - -2.666
     - -2.747 / -9.953
     - not read
   * - 4d
     - 4b, with a 75 um feed-through channel in each partition
     - +0.149
     - -3.107 / -1.103
     - 1
   * - 4e
     - 4d, wires over 800 um buffered at placement, the test and reset
       trees' upper nets left to repair, and the routed repair's area
       allowance raised
     - +0.365
     - -2.770 / -1.202
     - 3 (after the clock tree)
   * - 4f
     - 4e with a 98 um channel (``a355331``), the reset synchronizers in the
       loop fence and the scan trees' roots left to repair
     - +0.429
     - -2.831 / -1.152
     - not read

In 4a and 4b the overflow lies across the fence (``top_outline_congestion4.png``
shows 4b): every wire between the two halves of the die, the crossbar's 544
and the control and register buses, now crosses the loop fence, whose 363 um
of Metal3 and Metal5 the loop's own wiring also needs, where the kept layout
gives them 605 um (band and fence). 4c spreads the loop too far to meet
timing at placement. For 4d each partition gives the top a feed-through
channel east of its pins: its top 75 um there hold no rows, no Metal5 straps
and no fill, obstructions keep its routes off Metal2 to Metal5, and its
abstract shows the channel open, which adds 75 um of tracks under the fence.
The partition built so met setup at +0.117 ns in the flow (+0.013 ns with a
97 um channel), and the top then routed globally with 1 track of overflow.
Three faults of the flow showed on the way and were mended in the attempt's
scripts: global placement spread the link ports' buffers up to 1.8 mm from
their pins (they are now held at their pins), legalization pushed the repair
buffers that lay inside the fence out of it by up to 890 um (free cells
inside a fence now join it), and cells that placement left over the
partitions went around the fence (they are now lifted to the nearest row).

4d to 4f were routed to the end. Detailed routing converged to no
violation in each, but the routed repair ran out of room ("The wires are
crowded: each round changes few cells") and setup stayed short::

   4d: worst slack max -0.828, tns max -346.948, worst slack min 0.107
   4e: worst slack max -0.626, tns max -231.466, worst slack min 0.066
   4f: worst slack max -0.151, tns max -1.886, worst slack min 0.077

The failing paths of 4e fall in four groups of about equal depth: the
crossbar from pairs 0 and 1 to pair 2 (-0.626 ns, a mux cell driving 0.1 pF
at a 1.47 ns slew at the far end of a strip), the loop (-0.59 ns), the
AXI4-Lite read data behind the core reset synchronizer, which placement put
at the die's west end (-0.43 ns), and the root clock-gate enables (-0.55
ns). The roots of the scan enable and scan mode trees are also over the slew
limit (3.62 ns against 2.51 ns). A further step that fenced the logic of no
single group beside the fence put the register file's reads of the loop state
out of reach (-3.74 ns at placement) and failed global route, and was
dropped. ``top_outline_attempt4.png`` is the routed top of 4e.

In 4f the routed repair reached +0.329 ns on its own extraction at the rules'
nominal capacitance, short of its 0.7 ns aim, and 20 endpoints still fail at
the slow corner (the worst a root clock-gate enable from the fault-injection
register, -0.151 ns, then loop paths at -0.133 ns and crossbar paths at
-0.107 ns), with 48 pins up to 0.20 ns over the slew limit. The partition
with the 98 um channel reads +0.013 ns in the flow, against +0.117 ns with
75 um; its worst paths run from the crossbar inputs of port 1 to the output
register through a hold pad of 0.63 ns, which a setup repair on its routed
layout (aims of 0.1 and 0.15 ns tried) could not shorten. A routed repair of
the top with more rounds and slew margins ended at -0.200 ns (TNS -8.870
ns), worse, and was not kept.

Pictures of each attempt at global route are
``top_outline_attempt1.png`` to ``top_outline_attempt3.png``, and maps of
their overflow over the die (each overflowing gcell edge in red, the
partitions in blue, drawn by ``scripts/congestion_map.py`` from the router's
congestion report) are ``top_outline_congestion1.png`` to
``top_outline_congestion3.png``.

Layout kept
-----------

Attempts 1 to 3 do not route, and attempts 4 and 5 route but miss setup by
0.151 ns at best (on the top netlist of T8) and by 0.946 ns on the netlist
that a clean checkout gives, so the floorplan of T7 is kept. A fence at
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
in a row and pins along their whole edges, the fence can only stand above
the routing band, and the band and the fence together need about 580 um
above the partitions. Attempt 4 frees the middle of the partitions' edge and
fits the outline, but then every wire between the two halves of the die
crosses the fence, and the 363 um of the logic band and the partitions'
75 um channels carry them and the loop only at a routed slack of -0.63 ns.
Within 9.0 mm2 the top has about 376 um above the partitions, which is
about 1,790 tracks of Metal3 and Metal5 across any upright cut, and in
attempt 5 about 1,600 nets cross the cut beside a pin group (step 5e). Any
outline of this architecture within 9.0 mm2 therefore routes its middle at
close to nine tenths of its horizontal tracks, unless the wires between the
halves of the die or inside the loop become fewer.
Step 4g took the whole chain from a clean checkout of ``fa00d12``, as a
release would: the partition built with the 98 um channel and a setup repair
on its routed layout, the top synthesized against that partition's views,
and a late round of repair on the wires scaled to the slow corner at the
end of the top's ECO stage. The partition gave SIGNOFF PASS (run P10 of the
partition's sign-off record: setup +0.065 ns, hold +0.122 ns, IR drop
0.153%, 29 checks). The top's pins stage first refused two link outputs that
synthesis had driven through two inverters from the partition's pins; the
stage now takes such a chain out. The top then reached global route with 12
tracks of overflow (4 after the clock tree) and setup -0.681 ns after the
repair at that stage, but detailed routing stopped with 13,855 violations
and the extraction refused the layout::

   [ERROR RCX-0577] 5549 faults of the layout; no parasitics are kept.

A rerun of the top with delay cells lifted out of the bands as before
stopped the same way (14,352 violations), so the new rule is not the cause.
The netlist synthesized against the new partition's views (18,238 cells
against 18,264) routes worse in the middle of the die than the one of T8,
on which steps 4a to 4f were judged; a late repair round on 4f's own
layout had reached +0.039 ns on the scaled wires but -0.212 ns after the
antenna stage lifted twelve delay cells out of the routing band, which the
flow now keeps there. So the mirrored outline is not adopted in this state.

With the 98 um channel of step 4f the top misses by 0.151 ns and the
partition keeps only 13 ps in the flow (+0.065 ns in sign-off).

Attempt 5 took up the failed detailed route of 4g on the same partition
build (P10), at 8 threads, from the scripts of ``3dda1d3`` and then of
``eea1cee`` (with its tools commit ``556c11f``):

.. list-table::
   :header-rows: 1

   * - step
     - change
     - detailed route
     - WNS after global-route repair / detailed route / routed repair / final (ns)
     - TNS final (ns)
   * - 5a
     - P10 with the top netlist of T8, as in 4a to 4f
     - no violation
     - -0.683 / -1.343 / not run / not run
     -
   * - 5b
     - P10 with its own top netlist, as in 4g, and the top's TopMetal1
       straps 2 um wide in place of 5 um, on the same centre lines
     - no violation
     - -1.436 / -2.265 / -0.686 / -0.946
     - -197.262
   * - 5c
     - 5b, and the repair at global route may spend 20% of area for 1% of
       the period
     - no violation
     - -0.981 / -1.414 / -0.921 / -1.057
     - -138.713

The partition's abstract of P10 equals that of 4f byte for byte, and 5a
routes to no violation, so the failure of 4g comes from the top netlist
alone. Synthesized against P10's timing views, the top reads -2.057 ns at
synthesis (worst from the fault-injection register) against -1.566 ns for
the netlist of T8, and both global routes put about 9% of the die above what
the router reports it can fill, most of it in the fence. The top's
TopMetal1 straps, with a via stack down to every rail of their net, blocked
Metal2 and Metal4 across their 5 um. At 2 um the global router has 487,784
Metal2 and 580,443 Metal4 tracks in place of 407,822 and 488,306, and the
netlist of 4g routes clean (5b). The band's own cells draw little of the
top's current, so this costs the grid little, although no IR analysis was
run on it.

Setup stays short. The worst path of 5b after detailed routing, from port
0's VC 1 entry register to port 4's grant register (-2.147 ns), spends 4.2
of its 8.4 ns in three nets of 0.10 to 0.36 pF: the register's own output,
a ``sg13g2_buf_1`` at x 1,440 um that drives an and-or gate at x 2,280 um
(1.82 ns at a 2.28 ns slew), and the last gate into the register. The
repair at global route stopped early in both steps, as out of reach ("at
the pace of the first steps over 10 % of the period would stay missed"),
and the routed repair again ran out of room. Between two netlists of one
RTL the final slack of this outline moves by 0.8 ns (4f -0.151 ns, 5b
-0.946 ns), so with the loop spread over a fence 1,250 um wide and every
wire between the halves of the die crossing it, the outline closes by chance
rather than by margin. It is not adopted.

The channels under the fence do not take the crossing wires off it.
``scripts/track_usage.py`` on the routed DEF of 5c gives the share of
Metal3 and Metal5 tracks in use in bins of 50 um (rows by their lower edge,
the partitions' north edge at 1,712 um, the channels from 1,615 um up)::

   y (um)   x = 1,550   1,800   2,150   2,500   2,800 um
   1,950        84       86      81      81      80
   1,850        82       82      79      82      76
   1,750        79       83      80      81      34
   1,650        25       56      35      19       0
   1,600         4       10      10       4       0

Across the fence 1,639 nets cross its middle, and its rows are 80 to 88%
used, while the channel's upper 50 um is at most 62% used and its lower
35 um under 14%. A wire from a pin group to the crossbar strip over the
other group ends at or above the partitions' edge, so it reaches the
channel only by a detour down and back up, which the router takes only
where the rows above are full. Step 5d (``5d65408``) took a quarter of the
fence's Metal3 and Metal5 tracks from the global router, to push those wires
down into the channels. The router overflowed by 18,003 tracks on the two
layers instead, and setup after the repair at global route fell to -2.888
ns (TNS -2,554 ns), so the step was stopped there and not kept.

Step 5e synthesized the top with the partition as a black box without
timing, as a clean checkout does before the partition's views exist
(``make SYNTH_MACRO_LIBS= SYNTH_MACRO_LEFS= TOP_FENCE_ROUTE_ADJUSTMENT=0`` on
the scripts of ``5d65408``), to take the partition's views out of the top
netlist. Synthesis then reads -0.498 ns against its aim 2 ns short of the
period, but the loop grows to 13,937 cells (12,567 before), its fence
reaches 58 um over each routing band, and the route after the clock tree
stops with 7,635 tracks of overflow. The router's own count states the
limit of this outline::

   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to
   (1346.4, 2086.6) um: 1590 nets must cross its edge, and at these settings
   the router counts 1664 tracks across it.

What remains untried: a partition whose crossbar output registers sit next
to its pin group, so that the channel costs its input paths nothing; a
repair of the top's routed layout that extracts at the slow corner's
capacitance, so that it aims where sign-off measures; a repair at global
route in two passes, the first aimed within reach; and fewer wires across
the middle by a change of the RTL. Of a partition's 401 north pins, 272 are
the crossbar's inputs and outputs and 77 the register bus (``rb_wdata`` and
``rb_rdata`` alone 64), so a narrower register bus would take at most about
150 of the 1,590 nets off the cut of step 5e; the rest must come from the
loop itself.

Partition area
--------------

The four partitions take 7.2 of the 9.0 mm2, and their size follows from
their cells at the requirements' 52%. A census of the final DEF of run P13
(standard cells without fill) shows where a partition's 537,046 um2 go: the
two input ports' slot stores, which hold each buffered flit's type, output
port and parity (six bits a slot, 2 VCs of 128 slots, two ports), take 3,072
of its 4,665 scan flops (195,113 um2, 36%), and each of these flops has no
reset and so a tie cell of its own on its reset pin (22,296 um2, 4%), before
their read multiplexers are counted. With that store in a macro or in the
buffer's own words instead of flops, a partition at 52% would need about
1.36 mm2 of core instead of 1.74. The four in a row would then be about
3.82 mm wide, and with the 612 um that the kept top layout needs above them
the die would come to about 8.1 mm2. That is an estimate from the census,
with the multiplexers left in; the store's form is part of the
architecture, and no such change was made or run.

Not checked
-----------

Attempts 1 to 3 were judged at global route only. Attempt 4 went through
detailed routing and the routed repair, and its partition through sign-off
(P10), but its top not through sign-off: its figures
are the flow's own timing at the slow and fast corners, on the top netlist
of T8 (synthesized against the kept partition's views) and a partition built
from the attempt's scripts, whose own sign-off was not run. Attempt 1 was
not tried with a fence that admits repeaters, and attempt 3 not with the
register file above the band. Attempt 4's plan went to a review by a
reviewer who had no part in it (cases F1 to F7 of the design review);
attempts 1 to 3 were not reviewed, because none routed. Attempt 5 changed
only the top's grid and a repair setting of attempt 4; it was not reviewed,
its narrower straps went through no IR or current-density analysis, and no
layout of it went through sign-off. Each of its steps ran once, at 8
threads.
