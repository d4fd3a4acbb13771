Runs
====

Each row is a run that decided something. Timing is at the slow corner
(setup) and the fast corner (hold) with 5% OCV and the setup uncertainty;
"flow" figures are the layout tool's own, "sign-off" figures come from the
sign-off command. Area is standard cells and macros unless the row says
otherwise. The record named in the last column gives the paths and reports.

Partition ``rtr_port_pair``
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - P1, first real RTL (64 table entries)
     - 62b27b0
     - placement
     - +0.478 (flow)
     - 0
     -
     -
     -
     - 759,440 after synthesis
     - partition_macros
   * - P2, turned columns against an unturned stack
     - 62b27b0
     - global route
     - -0.134 / -0.442 (flow)
     - -0.134 / -0.829
     -
     - 34,230 / 37,630
     -
     -
     - partition_macros
   * - P3, grid straps moved off the rails
     - 8b15e7c
     - global route
     -
     -
     -
     - 34,823 to 1
     -
     -
     - partition_grid_congestion
   * - P4, first closure to GDS
     - 8b15e7c
     - sign-off
     - -0.198 (sign-off)
     -
     - +0.122
     - 0
     - 0
     - 931,012
     - partition_route, partition_signoff
   * - P5, BIST hold registered, ready rule, table ties
     - c232fdb
     - sign-off
     - -0.017 (sign-off)
     -
     - +0.119
     - 0
     - 0
     - 932,364
     - partition_signoff
   * - P6, gate override registered
     - 3efba09
     - sign-off
     - +0.029 (sign-off, PASS)
     -
     - +0.125
     - 0
     - 0
     - 929,205
     - partition_signoff
   * - P7, scan outputs buffered, TopMetal1 pitch 33.6 um
     - ca67bbb
     - sign-off
     - +0.125 (sign-off, PASS)
     -
     - +0.119
     - 0
     - 0
     - 931,152
     - partition_signoff
   * - P8, P7's layout with the SRAM wrapper's assertions waiting for reset
     - 863f2c1
     - sign-off
     - +0.125 (sign-off, PASS)
     -
     - +0.119
     - 0
     - 0
     - 931,152
     - partition_signoff
   * - P9, P8's layout with fill and the density rules
     - f8630cd
     - sign-off, PASS
     - +0.125 (sign-off)
     - 0
     - +0.119
     - 0
     - 0
     - 931,152
     - partition_signoff
   * - P9d, DRC alone on the fill moved onto the grid
     - cb38c7f
     - sign-off DRC, PASS (main, extra and density rules)
     -
     -
     -
     -
     - 0
     -
     - fill
   * - P11, whole run on P9's layout with the fill moved onto the grid
     - b05406a
     - sign-off, PASS
     - +0.125 (sign-off)
     - 0
     - +0.119
     - 0
     - 0
     - 931,152
     - partition_signoff
   * - P12, P11 again with the SRAM model's BIST_EN check in the bench
     - 886533a
     - sign-off, PASS
     - +0.125 (sign-off)
     - 0
     - +0.119
     - 0
     - 0
     - 931,152
     - partition_signoff
   * - P13, rebuilt without the cells that drove nothing
     - 372bb32
     - sign-off, PASS
     - +0.026 (sign-off)
     - 0
     - +0.121
     - 0
     - 0
     - 922,113
     - partition_signoff
   * - P14, hold pads shortened in the routed ECO
     - 5c5974c
     - sign-off, PASS
     - +0.066 (sign-off)
     - 0
     - +0.121
     - 0
     - 0
     - 922,100
     - partition_signoff
   * - P15, lost tails freed, output registers cleared through their data path
     - 33a509f
     - sign-off, PASS
     - +0.086 (sign-off)
     - 0
     - +0.127
     - 0
     - 0
     - 917,716
     - repairs
   * - P16, P15's layout again, bench that times the freeing edge
     - 9d5bf77
     - sign-off, PASS
     - +0.086 (sign-off)
     - 0
     - +0.127
     - 0
     - 0
     - 917,716
     - repairs
   * - P10, partition of the mirrored outline (attempt 4), not kept
     - fa00d12
     - sign-off, PASS
     - +0.065 (sign-off)
     - 0
     - +0.122
     - 0
     - 0
     - 546,775 cells
     - partition_signoff

Top ``frymburk_rtr``
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - top's own area (um2)
     - record
   * - T1, first RTL, stand-in partition views, no fence
     - d8cb596
     - placement
     - -14.143 (flow)
     - -6,714.9
     -
     -
     -
     - 233,010 after synthesis
     - top_loop_timing
   * - T2, loop fenced, stand-in views
     - 62b27b0
     - global route
     - -1.567 (flow)
     -
     -
     - 0
     -
     -
     - top_loop_timing
   * - T3, shorter loop RTL, real views, cut wings
     - 0251bf1
     - global route
     - +0.179 (flow, after repair)
     - 0
     -
     - 0
     -
     - 344,634
     - top_floorplan, top_route
   * - T4, clock tree, routing and ECO
     - 3d8be24
     - GDS
     - +0.510 (sign-off slack group)
     - 0
     - +0.074
     - 0
     - 0 (router)
     - 430,951
     - top_clock_route

   * - T5, T4's scripts on the P6 partition views
     - 3efba09
     - GDS
     - -0.617 (sign-off slack group)
     - -20.57
     - +0.091
     - 0
     - 0 (router)
     - 362,201
     - this table
   * - T6, ports buffered, vias at the LEF's resistance
     - ca67bbb
     - sign-off, FAIL (antenna, gatesim, levels)
     - +0.355 (sign-off)
     - 0
     - +0.105
     - 0
     - 0
     - 455,783
     - top_signoff
   * - T7, regions sized for the routed growth
     - 4373970
     - sign-off, PASS
     - +0.542 (sign-off)
     - 0
     - +0.119
     - 0
     - 0
     - 476,113
     - top_signoff
   * - A1, loop fence through the routing band (8.97 mm2)
     - 8b4c663
     - global route
     - -2.886 / -1.155 (flow)
     -
     -
     - 20,967
     -
     -
     - top_outline
   * - A2, flat fence for 54% of the whole band (8.76 mm2)
     - 8b4c663
     - global route
     - -4.411 / -1.301 (flow)
     -
     -
     - 59,028
     -
     -
     - top_outline
   * - A3, upright fence in a centre column (8.82 mm2)
     - c639c6d
     - global route
     - -3.176 / -2.124 (flow)
     -
     -
     - 143,077
     -
     -
     - top_outline
   * - A4, fence on the partitions' free edges, pairs 0 and 2 mirrored
       (8.99 mm2)
     - d21cbd0
     - routed and repaired
     - -0.626 (flow)
     - -231.466
     - +0.066
     - 3 (after the clock tree)
     - 0 (router)
     - 446,518 of the top's cells
     - top_outline
   * - A4f, as A4 with a 98 um channel, the reset synchronizers in the
       fence and the scan roots repaired (8.99 mm2)
     - a355331
     - routed and repaired
     - -0.151 (flow)
     - -1.886
     - +0.077
     -
     - 0 (router)
     -
     - top_outline
   * - A4g, the mirrored outline from a clean checkout, top synthesized
       against P10's views (8.99 mm2)
     - fa00d12
     - detailed route, failed (13,855 violations)
     - -0.681 after the repair at global route (flow)
     -
     -
     - 4 (after the clock tree)
     -
     -
     - top_outline
   * - A5b, as A4g with the top's TopMetal1 straps 2 um wide (8.99 mm2)
     - 3dda1d3 with the grid of eea1cee
     - routed and repaired
     - -0.946 (flow)
     - -197.262
     - +0.105
     -
     - 0 (router)
     -
     - top_outline
   * - A5c, as A5b with an area allowance for the repair at global route
       (8.99 mm2)
     - eea1cee
     - routed and repaired
     - -1.057 (flow)
     - -138.713
     - +0.134
     -
     - 0 (router)
     -
     - top_outline
   * - A5d, as A5c with a quarter of the fence's Metal3 and Metal5 tracks
       kept from the global router (8.99 mm2)
     - 5d65408
     - global route, stopped
     - -2.888 after the repair at global route (flow)
     - -2,554.331
     -
     - 18,003
     -
     -
     - top_outline
   * - A5e, as A5c with the top synthesized against a black-box partition
       (8.99 mm2)
     - 5d65408
     - global route after the clock tree, failed
     - -2.345 after the repair at global route (flow)
     - -358.535
     -
     - 7,635
     -
     -
     - top_outline
   * - T8, new RTL, fence at 0.40, fill, extra and density rules
     - 0524e67
     - sign-off, FAIL (drc: fill off the grid; goal open)
     - +0.343 (sign-off)
     - 0
     - +0.126
     - 0
     - 107,300
     - 445,542
     - top_signoff
   * - T8d, DRC alone on the fill moved onto the grid
     - cb38c7f
     - sign-off DRC, ERROR (one part of the extra rules killed for memory)
     -
     -
     -
     -
     - 0 in every part that ran
     -
     - top_signoff
   * - T8e, DRC alone again on the fill moved onto the grid
     - cb38c7f
     - sign-off DRC, PASS (main, extra and density rules)
     -
     -
     -
     -
     - 0
     -
     - top_signoff
   * - T9, whole run on T8's layout with the fill moved onto the grid
     - 852a14a
     - sign-off, OPEN (goals only)
     - +0.343 (sign-off)
     - 0
     - +0.126
     - 0
     - 0
     - 445,542
     - top_signoff
   * - R1, make release in a clean checkout
     - cb38c7f
     - sign-off, FAIL (goals only, after the partition's rerun)
     - +0.343 (sign-off)
     - 0
     - +0.126
     - 0
     - 0
     - 445,542
     - top_signoff
   * - R2, make release in a clean checkout
     - fcfd0ea
     - sign-off, FAIL (goals only)
     - +0.343 (sign-off)
     - 0
     - +0.126
     - 0
     - 0
     - 445,542
     - top_signoff
   * - T10, rebuilt on P13 without the cells that drove nothing
     - 372bb32
     - sign-off, FAIL (scan_mode slew at 5 pins), stopped in DRC
     - +0.335 (flow)
     - 0
     - +0.130 (flow)
     - 0
     -
     - 445,579
     - top_signoff
   * - T11, scan trees driven by a buffer at the pin
     - ad9b86c
     - sign-off, FAIL (one pin 4 fF over its capacitance limit), stopped
       in DRC
     - +0.500 (flow)
     - 0
     - +0.111 (flow)
     - 0
     -
     -
     - top_signoff
   * - T12, slew and capacitance repaired again on the routes (top netlist
       synthesized against an earlier partition's views)
     - d525e9f
     - sign-off, OPEN (goals only)
     - +0.509 (sign-off)
     - 0
     - +0.105
     - 0
     - 0
     - 482,576
     - top_signoff
   * - R3, make release in a clean checkout
     - 547fea3
     - sign-off, FAIL at the top (goals, and record on T12's figures)
     - +0.432 (sign-off)
     - 0
     - +0.107
     - 0
     - 0 (main and density rules)
     - 458,677
     - top_signoff
   * - T13, R3's layout with the extra rules, record renewed
     - 5e85141
     - sign-off, OPEN (goals only)
     - +0.432 (sign-off)
     - 0
     - +0.107
     - 0
     - 0
     - 458,677
     - top_signoff
   * - R4, make release in a clean checkout
     - 5601423
     - sign-off, FAIL at the top (goals only)
     - +0.432 (sign-off)
     - 0
     - +0.107
     - 0
     - 0 (main and density rules)
     - 458,677
     - top_signoff
   * - R5, make release in a clean checkout
     - b1c9104
     - sign-off, FAIL at the top (goals only)
     - +0.432 (sign-off)
     - 0
     - +0.107
     - 0
     - 0 (main and density rules)
     - 458,677
     - top_signoff
   * - T14, the top on P14's views, extra rules, record renewed
     - 5c5974c
     - sign-off, OPEN (goals only)
     - +0.421 (sign-off)
     - 0
     - +0.102
     - 0
     - 0
     - 447,297
     - top_signoff
   * - T15, the top on P15's views, lost tails freed, reset outputs, extra rules
     - 45edecd
     - sign-off, OPEN (goals only)
     - +0.357 (sign-off)
     - 0
     - +0.049
     - 0
     - 0
     - 508,226
     - repairs
   * - T16, T15's layout again on P16
     - 9d5bf77
     - sign-off, OPEN (goals only)
     - +0.357 (sign-off)
     - 0
     - +0.049
     - 0
     - 0
     - 508,226
     - repairs
   * - T17, routed repair aimed at 0.2 ns, scaled-wire sizing at 0.25 ns, record renewed
     - 8c9e097
     - sign-off, OPEN (goals only)
     - +0.231 (sign-off)
     - 0
     - +0.052
     - 0
     - 0
     - 466,050
     - repairs
   * - R6, make release in a clean checkout
     - 17aac01
     - sign-off, FAIL at the top (goals only)
     - +0.421 (sign-off)
     - 0
     - +0.102
     - 0
     - 0 (main and density rules)
     - 447,297
     - top_signoff
   * - R7, make release in a clean checkout, with the antenna check
     - f4b356c
     - sign-off, FAIL at the top (goals only)
     - +0.421 (sign-off)
     - 0
     - +0.102
     - 0
     - 0 (main and density rules)
     - 447,297
     - antenna
   * - R8, make release in a clean checkout of the repaired design
     - 7285216
     - sign-off, FAIL at the top (goals only)
     - +0.231 (sign-off)
     - 0
     - +0.052
     - 0
     - 0 (main and density rules)
     - 466,050
     - repairs

T4 used partition views written from the P4 layout, and its routed ECO
closed setup with the top's own cells at 31,980, against 27,269 in T5. T5 is what
``make top-gds`` gives on the last partition: the same ECO stopped after
its fourth round for too little gain, and 125 crossbar endpoints miss setup
(worst ``u_pair2/xin1_code[33]`` to ``u_pair0/xout0_code[33]``). Its sign-off
groups at the top also show 9 partition scan outputs over the slew limit,
1,224 link ports with no buffer, and one antenna violation
(``u_pair0/xout0_code[63]``, ratio 262 against 200).

T6 and T7 are whole sign-off runs of the top, each beside a passing run of
the partition (P7 and P8). The record *Top to sign-off* gives what changed
between T5 and T7: the flow's via resistance, a buffer at every port, the pin
strip's grid, the antenna stage after the ECO, and regions sized for the
routed growth. T7 gives SIGNOFF PASS, with the top's own logic at 53.1% of
its placeable area on the routed layout.

T8 is the whole sign-off run of the top after the new RTL (the gated register
file and AXI4-Lite slave, and case M3), the outline attempts of the record
*Top outline against 9.0 mm2* and the fill, with the kit's density and extra
rules on: every check passed but DRC, on fill squares off the 5 nm grid, and
the open die-area goal. T8d is a DRC run alone (``--only drc``, main, extra
and density rules) on the GDS with the squares moved onto the grid (commit
``cb38c7f``): it ended in ERROR after 130 minutes, because the kernel killed the first of the six parts of the extra rules for memory (10 GB) while the release run R1 shared the machine; the main deck, the density deck and the other five parts found no marker, and the first part was not run again. T8e ran the same DRC alone again on the same GDS: every part completed without a marker (PASS, 8,193 s).

R1 is ``make release`` in a clean checkout: the layouts were built from
commit ``0524e67`` and the checkout then moved to ``cb38c7f``, whose later
commits changed only the fill script, the records and the documents, so
``make release`` redid the GDS steps and everything after them. Both levels'
DEF and GDS are the same files as those of P9 and T8d. The top's release run
passed every check but ``goals``, where the release bars admit no open item,
and ``levels``, which read the partition's run of the same make call: that
run had failed only ``lock``, because the checkout's copy of the locked
limits was an old one, and its rerun with the current copy gave SIGNOFF PASS with 30 checks passed
in 10 minutes. A second release run of the top in the same checkout then
passed 30 checks and failed only ``goals``. Every own check and every bad
case passed in R1.

P11 and T9 are whole runs of both levels on the main build, on the layouts
of P9 and T8 with the fill moved onto the grid, one after the other and with
nothing else on the machine. The partition's GDS had changed since P9, so
the top's ``lvs`` needs a passing run of the partition on it (an earlier
start of T9 stopped there with an error, and P11 was run first). T9 is the
first whole run of the top with the kit's extra rules since the fill was
mended: the main, extra and density rules found no marker in 1,936 s, and
every check passed but the open die-area goal (``SIGNOFF OPEN``, 30 checks
passed, 32 minutes). Its bench runs used the SRAM model that checks the
datasheet's rule around ``BIST_EN`` (commit ``4346492``), on the RTL and in
the gate-level runs on both netlists (24 of 24), and its mutant draw
caught 27 of 30 and 20 of 20 control mutants (90% and 100%; T8 had 90% and
95%). P12 repeated the partition's whole run with that model: SIGNOFF PASS,
30 checks, with 28 of 30 and 19 of 20 control mutants caught.

R2 is ``make release`` with 8 threads in a clean checkout of ``fcfd0ea``,
the last commit of the outline's attempt 5, the SRAM model's check and the
records of P12 and T9. It rebuilt both levels from synthesis to the same
DEF and GDS files as the main build, bit for bit. The partition gave
SIGNOFF PASS with 30 checks, the top passed 30 checks and failed only
``goals`` on the open die area, and every own check and bad case passed;
the whole call took 58 minutes.

P13 and T10 to T12 rebuilt both levels after the dead-cell check found
1,347 tie cells and an inverter without a load in each partition and 105
buffers at the top. The partition's whole run passed once ``record`` took
its new figures (P13). The top then needed two more fixes, each found by a
whole run of the sign-off command and each small: a buffer at the pin of the
scan trees (T10) and a last slew and capacitance repair on the routes (T11).
T12 passed every check but the open die-area goal with the kit's main, extra
and density rules (DRC 1,869 s, 29 checks), with setup +0.509 ns and hold
+0.105 ns. Its routed top holds 482,576 um2 of cells, 8% more than T8,
almost all of it from the routed repair (79,601 um2 against 50,197 um2 in
T10), and its own logic fills 53.0% of its placeable rows against the own
check's limit of 54%.

R3 is ``make release`` with 8 threads in a clean checkout of ``547fea3``.
Its partition equals P13's, bit for bit, and passed the release bars (30
checks). Its top did not equal T12's: the top's synthesis reads the
partition's view where it exists but did not depend on it, so the main
build had kept a top netlist synthesized against an earlier partition's
views, while R3 synthesized against P13's (19,399 cells against 19,666).
R3's top failed only ``goals`` and ``record``, which held T12's figures
(cell area 458,677 against 482,576 um2, wire length 5.45 against 5.73 m),
and every own check and bad case passed; the call took 62 minutes. The
synthesis target now depends on the partition's views (``5e85141``), and
the main build rebuilt with it gave R3's DEF and GDS bit for bit. T13 is
the whole run of that layout with the kit's extra rules and ``--record``,
and its figures are those of the README. R4 repeated ``make release`` in a
clean checkout of ``5601423``, with the record of T13: both levels came out
equal to P13 and T13, bit for bit, the partition passed the release bars
(30 checks), the top passed 30 checks and failed only ``goals``, and every
own check and bad case passed, in 56 minutes. R5 is the release run of release 1.0:
``make release`` in a clean checkout of ``b1c9104``, which holds the sources
of R4 and its record. It gave the same DEF and GDS files at both levels, bit
for bit, the same sign-off verdicts and figures, and a pass of every own
check and bad case, in 52 minutes.

P14 and T14 follow release 1.0. The partition's routed ECO now shortens the
hold pads on paths short of setup (``5c5974c``), which took the
partition's setup from +0.026 to +0.066 ns and, with the fill counted as
grounded wires, from -0.005 to +0.024 ns in the flow's extraction. The
partition was rebuilt from its floorplan and passed its whole run (P14);
the top, synthesized and built again on P14's views, passed every check but
the open die-area goal with the kit's main, extra and density rules (T14).
Both runs renewed the record.

R6 is the release run of release 1.1: ``make release`` with 8 threads in a
clean checkout of ``17aac01``, which holds the sources of P14 and T14 and
their record. It built both levels to the same DEF and GDS files as P14 and
T14, bit for bit. The partition passed the release bars (30 checks,
``record`` among them), the top passed 30 checks and failed only ``goals``
on the open die area, and every own check and bad case passed. The call
took 115 minutes, against R5's 52: the machine had been replaced since R5,
and the top's DRC with the main and density rules alone took 3,278 s of
it.

R7 is ``make release`` with 8 threads in a clean checkout of ``f4b356c``,
whose make call also runs the new antenna check of the final GDS
(``check-antenna-gds``, runs/antenna.rst). It built both levels to the same
DEF and GDS files as P14, T14 and R6, bit for bit. The partition passed the
release bars (29 checks), the top passed 29 checks and failed only
``goals`` on the open die area, and every own check, the antenna check
among them (no marker at either level), and every bad case passed, in 134
minutes (the top's DRC 3,029 s, the partition's 915 s). The checkout had no
copy of the locked limits beside it, so ``lock`` was not applicable at
either level; in the main checkout, with the sources of ``02789db``,
``signoff run --only lock`` passes at both levels.

P15 and T15 follow the repairs of packets that lose their tail and of the
reset outputs (run record *Repairs of lost tails and reset outputs*). Both
levels were rebuilt from synthesis. The partition passed its whole run with
``--record`` (P15, 29 checks). The top took four more layouts. A whole run
was stopped on a top whose synthesis had lost every clock gate to the new
constraints of the reset pins (``make check-gating-frymburk_rtr`` failed at
88.08%); one with the gates back failed only its electrical check, one
buffer 4.7 fF over its capacitance limit, and that top, mended, passed every
check but the goal, but missed setup by 0.468 ns with the fill timed as
grounded wires. With the top's slew limited to 0.75 ns a run failed on the
slew of the test-pin trees, and with repeaters on those trees the top passed
every check but the open die-area goal, with the kit's main, extra and
density rules, and renewed the record (T15). No release run was made of
that layout. P16 and T16 ran both levels' whole sign-off again on a new
build of ``9d5bf77``, whose DEF and GDS files equal P15's and T15's, with
the same verdicts and figures; the partition's mutant draw, on the bench
that now times the freeing edge exactly, left two survivors where P15 left
three. T15's routed repair, aimed at 0.7 ns of setup margin, had
taken the top's own cells to 56.1% of their placeable rows. T17 aims it at
0.2 ns and leaves the slow corner's wires and the fill to the ECO's sizing
on scaled wires, at 0.25 ns: 51.7% of the rows, and SIGNOFF OPEN on the
goal alone, with ``--record``.

R8 is ``make release`` with 8 threads in a clean checkout of ``7285216``.
It built both levels to the same DEF and GDS files as P15 and T17, bit for
bit. The partition passed the release bars (29 checks), and the top passed
29 checks, ``record`` among them, and failed only ``goals`` on the open die
area; the top's DRC with the main and density rules took 1,951 s. The
checkout had no copy of the locked limits beside it, so ``lock`` was not
applicable at either level. Every own check and every bad case passed, the
top's equivalence and antenna checks among them, in 83 minutes.

A clean checkout of commit f1a355f, whose sources rebuild the layouts of P8 and
T7, ran ``make signoff`` in 34 minutes on 8 threads: SIGNOFF PASS at both
levels with their figures within the record of ``runs/signoff.csv``. Its own
checks passed but for ``check-gating-frymburk_rtr``, which ``signoff/pending``
lists; the checks after it ran with ``make -k check-routed`` and passed.
