Top to sign-off
===============

Run T5 left the top with a setup miss of 0.617 ns on crossbar paths, 1,224
ports with no buffer, nine partition pins over the slew limit and one antenna
net. The flow's own timing of the same layout read -0.114 ns, so the first
step was to find why the flow and sign-off disagreed by half a nanosecond.

Extraction against sign-off
---------------------------

Both extract the routed wires with the kit's OpenRCX rules, and both gave the
worst net the same capacitance (0.217 and 0.220 pF). Its resistance was
483.5 ohm in the flow's SPEF and 1,174.3 ohm in sign-off's. The platform's RC
file, which every stage sources, sets the via layers to a tenth of the
technology LEF's resistance (2 ohm a cut against 20 for Via1 to Via4), and the
extraction takes the vias from the database. A weak inverter on that net then
took 1.88 ns in the flow and 2.89 ns in sign-off::

   0.515    0.807    0.586    4.573 ^ rebuffer10216/Y (sg13g2_inv_4)     flow
   0.255    1.380    1.882    6.455 v rebuffer10217/Y (sg13g2_inv_1)     flow
   0.510    0.567    0.409    4.406 ^ rebuffer10216/Y (sg13g2_inv_4)     sign-off
   0.258    1.603    2.894    7.300 v rebuffer10217/Y (sg13g2_inv_1)     sign-off

Every stage now gives the cut layers the LEF's resistance again after the RC
file. The flow's routed slack then came within 5 ps of sign-off's (-0.076 and
-0.079 ns), and the repairs of the later stages see the real vias. The views of
the partition are also timed with the wires scaled per corner as the top's are
(1.12 slow, 0.88 fast), where they had been written from the nominal SPEF; the
flat timing check had shown them up to 0.25 ns optimistic at the slow corner,
and after the change the views and the flat run agree within 0.02 ns.

Ports
-----

Sign-off wants a buffer or pad at every port that switches. The link ports
met the partitions' pins directly, because the pin strip below the partitions
had no rows. The strip now has three rows for 1,152 ``sg13g2_buf_2``, one for
each link port, placed at its pin by a fence, and an empty row between them
and the partitions, whose own first rail would otherwise run into the strip's
last. The 72 north ports met logic directly as well, and each of them but the
clocks and the two test controls now has a buffer in the top row. Repair must
keep all of them, so they and their port nets are not touched by later stages.

The strip's rails reach the grid through a narrow TopMetal2 pair over the
strip and 64 TopMetal2 feeds into a second pair just inside the partitions'
south edge, the mirror of the north feeds. The TopMetal1 pitch is now 33.6 um
(70 sites) at both levels, and the channels follow from it (12.00 um, down
from 20.16 um), so that the top's straps lie in line with the partitions'.
The diodes of the partitions' south input pins go into the strip; in the first
run they went to the row above the partitions, and 576 link nets climbed the
channels to reach them, which global route could not fit.

Each partition chain now ends on a buffer of its own at its ``scan_out``
pin. The last flop of chain 0 also drove ``rb_rdata[17]``, and the two pins on
one net gave both a slew of 0.98 ns against 0.75 ns at the top. The chain also
ends on a flop that the reset clears, because ``scan_out[1]`` of every pair
was unknown after reset in the four-state run of the top's netlist.

Other misses of the first whole run
-----------------------------------

The first whole sign-off run of the top (T6, commit ca67bbb) passed 27
checks and failed three:

.. code-block:: text

   FAIL  antenna   nets: 1 nets break an antenna rule: net3668 on Metal4 at
                   u_pair2/xout0_code[61] (ratio 254.25, at most 200.00)
   FAIL  gatesim   synth/test=workload,seed=1: fails from ones: %Error:
                   rtr_sram_2p_256x32.sv:97: Assertion failed in
                   frymburk_rtr_tb.dut.u_u_pair0.u_sram0_low
   FAIL  levels    rtr_port_pair: build/signoff/rtr_port_pair/report.json says
                   PASS, but changed since: rtl/rtr_sram_2p_256x32.sv

The layout tool's antenna check does not count the Metal4 that joins a
partition's input pin ahead of its diode, so its repairs never saw that net.
A check of the routed DEF (``flow/antenna_nets.tcl``) now names such pins
after the ECO, and a stage gives each a diode beside the pin and routes its
net again (one to four pins a layout). The simulation from an all-ones start failed at the first edge,
because the reset synchronizers start released and the SRAM wrapper's
assertions read the state before any reset; they now wait until the wrapper
has seen its reset. That RTL change made the partition's run stale, so the
partition was signed off again (P8, same layout as P7).

The routed top's own logic filled 64.1% of its placeable area against 54%,
although placement had left it at 49.8%. From placement to the routed ECO the
cells grew from 347,674 to 446,306 um2: 52,152 um2 of repair buffers, 17,854 of
diodes, 8,566 of clock buffers, 7,813 of hold buffers and 12,249 of resized
logic. The regions are now sized at a growth of 1.50 (measured 1.47) and the
loop fence at 0.36 of its synthesized cells instead of 0.48, which makes the
die 60.5 um taller. Two more slew faults showed on the layouts in between:
``scan_en`` and ``scan_mode`` reached partition pins through leaves shared
with cells in the band (0.787 and 0.996 ns against 0.75), because repair sees
both held constant. Each partition pin on the test control and reset trees now
has a buffer of its own, ``scan_mode`` has a tree like ``scan_en``, and
placement and tree repair keep 20% of slew and load in hand.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - electrical
     - antenna
     - verdict
   * - T5 (3efba09)
     - -0.617, 125 endpoints
     - +0.091
     - 1,224 ports unbuffered, 9 slews
     - 1 net
     - groups only
   * - vias corrected (a0ef90a)
     - -0.079, 35 endpoints
     - +0.033
     - 1,222 ports unbuffered, 8 slews
     - pass
     - groups only
   * - T6, ports buffered (ca67bbb)
     - +0.355
     - +0.105
     - pass
     - 1 net
     - FAIL: antenna, gatesim, levels
   * - T7 (4373970)
     - +0.542
     - +0.119
     - pass
     - pass
     - SIGNOFF PASS

The whole run of T7 took 12 minutes with the partition's run P8 beside it in
``build/signoff``:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.28575 % (at most 0.6), 3.43 mV at hold20120 (2641.41, 7.392)
   PASS  power        4 of 4 items passed
         total 108.7 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   PASS  clocks       16 of 16 items passed
         port_skew/shift/slow_1p08V_125C/clk 0.25916 ns (at most 1.2)
   PASS  lvs          10 of 10 items passed
         top/frymburk_rtr compared 132164 instances, 37154 nets and 1300 ports
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is false
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS frymburk_rtr: 30 passed; not applicable: frozen, rebuilt, faults, record

The sign-off antenna check reads the partitions through their LEF abstracts.
The merged GDS of T7 was also run once through a stricter copy of the kit's
antenna deck, which credits a diode only where the metal up to the layer in
question already joins it and counts no other driver: it found no violation
(21 minutes). That run is not kept as a make target.

What was not checked: the kit's extra DRC rules at the top (each partition's
GDS passes them in its own run), metal density (the sign-off command checks it
only when asked, and the layout has no metal fill), and current density in the
feeds and taps. The top's own logic is at 53.1% of its placeable area on the
routed layout, but nine logic cells that the routed ECO legalized into the
routing band remain there, which the floorplan's own rule does not allow.

T8: the kept outline, the new RTL, fill and the kit's extra rules
----------------------------------------------------------------

T8 is the whole sign-off run of the top built from the sources of commit
``0524e67``: the RTL with the gated register file and AXI4-Lite slave and
the M3 rule, the floorplan of the record *Top outline against 9.0 mm2*, the
routed repair aimed 0.7 ns past zero, and the GDS with fill. Its
configuration runs the kit's density rules and, for the first time at the
top, its extra rules. ``signoff run signoff/frymburk_rtr.toml --record``
took 42 minutes, 38 of them in DRC:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.27608 % (at most 0.6), 3.31 mV at hold24803 (2604.02, 7.895)
   PASS  power        4 of 4 items passed
         total 106.4 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   PASS  clocks       16 of 16 items passed
         port_skew/func/slow_1p08V_125C/clk 0.16774 ns (at most 0.5), u_alloc_ctrl.alive[3]$_DFF_PP0_/CLK
   PASS  lvs          10 of 10 items passed
         top/frymburk_rtr compared 130612 instances, 32409 nets and 1300 ports
   FAIL  drc          3 of 4 items passed, 2301 s
         fail rule/metal3_filler_Offgrid: 107300 of '3.1 metal3_filler_Offgrid: metal3_filler
         layer is Offgrid (All features are on a drawing grid of 5 nm)'
   OPEN  goals        2 of 3 items passed
         fail die_area_um2: 1.0017e+07 (at most 9e+06) [open: ...]
   SIGNOFF FAIL frymburk_rtr (not signed off): 28 passed; failed: drc; open: goals

Setup is +0.343 ns and hold +0.126 ns (both in ``func``, at the slow and fast
corners); the top's eight new ``alive`` registers are the latest of its
port registers, 0.168 ns after their mean. Every rule of the kit's main,
extra and density decks passed but one: 26,825 of the top's own Metal3 fill
squares lay off the 5 nm grid, in the channels between the partitions. The
fill script placed each polygon's squares at the origin that packs it best,
which can fall between grid points, and only the channels' Metal3 polygons
had such edges. The script now fills one grid step inside the area and moves
each square down and to the left onto the grid.

T8d and R1: the fill on the grid, and the release bars
------------------------------------------------------

T8d ran the DRC alone (``signoff run signoff/frymburk_rtr.toml --only drc``)
on the top's GDS with every fill square on the grid (commit ``cb38c7f``),
with the kit's main, extra and density rules:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 7793 s
         error run: klayout exited with -9: no output; see .../drc/extra0.log

The kernel killed the first of the six parts of the extra rules when it
reached 10 GB, while the release run R1 and another DRC run shared the
machine (``Out of memory: Killed process ... (klayout.bin)``). The main deck,
the well check, the density deck and the other five parts of the extra
rules found no marker. The first part was not run again, so the extra rules
on the mended fill are not complete.

T8e ran the same DRC alone again on the same GDS, with nothing else on the
machine but layout runs of the outline's attempt 4, which stayed below the
memory limit. Every part completed, each with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8193 s

So the top's mended fill passes the kit's main, extra and density rules.

R1 ran ``make release`` in a clean checkout, with the sign-off command's
release bars, which leave out the kit's extra rules above 10,000 cells and
admit no open item:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2005 s
   PASS  lvs          10 of 10 items passed, 833 s
   FAIL  levels       0 of 1 items passed
         fail rtr_port_pair: build/signoff/rtr_port_pair/report.json says FAIL
   FAIL  goals        2 of 3 items passed
         fail die_area_um2: 1.0017e+07 (at most 9e+06) [open: ...]
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL frymburk_rtr (not signed off): 29 passed; failed: levels, goals

The partition's run in the same call had failed only ``lock`` (an old copy of
the locked limits beside the checkout); rerun with the current copy it gave
``SIGNOFF PASS rtr_port_pair: 30 passed`` in 10 minutes, and a second release
run of the top then gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2124 s
   PASS  levels       1 of 1 items passed
   FAIL  goals        2 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL frymburk_rtr (not signed off): 30 passed; failed: goals

The top's figures in R1 equal those of T8.

T9: a whole run on the mended fill
----------------------------------

T9 ran the whole sign-off of the top (``signoff run
signoff/frymburk_rtr.toml``, sources of ``852a14a``) on the layout of T8
with the fill on the grid, after the partition's whole run P11 on its GDS
with the same fill had passed. A first start of T9 before P11 stopped in
``lvs`` with an error, because the partition's last passing run was on its
GDS before the fill was mended. T9 is the first whole run of the top with
the kit's extra rules since then, and its bench runs used the SRAM model
that checks the datasheet's rule around ``BIST_EN``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 609 s
   PASS  lvs          10 of 10 items passed, 862 s
   PASS  drc          3 of 3 items passed, 1936 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 1.0017e+07 (at most 9e+06) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN frymburk_rtr (not signed off): 30 passed; open: goals

Every part of the extra rules completed with no marker (the longest in
1,170 s), and so did the main and density decks. The mutant draw caught 27
of 30 mutants and all 20 of the control draw (90% and 100%; T8 had 90% and
95%): the BIST write on entry, which the draw of T8 and an earlier start of
T9 had left as a control survivor, now breaks the model's check. The top's
figures equal those of T8. The run took 32 minutes with nothing else on the
machine, against 2.3 hours for T8e's DRC alone beside layout runs.

T10: the scan_mode trunk over the slew limit
--------------------------------------------

After the partition's rebuild P13 the top was rebuilt from synthesis on
P13's views with the sources of ``372bb32``, which also remove the 120
buffers that the routed repair left without loads and no longer buffer the
14 AXI4-Lite inputs that nothing reads. The flow read +0.335 ns setup and
+0.130 ns hold. The whole run with ``--record`` failed ``electrical`` and
was stopped during DRC:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 135 s
         fail slew/func/slow_1p08V_125C: 5 pins over; worst scan_mode_tree_1_0/A 2.909 ns (at most 2.507), scan_mode_tree_1_1/A 2.904 ns (at most 2.507)
         fail slew/shift/slow_1p08V_125C: 5 pins over; worst scan_mode_tree_1_0/A 2.909 ns (at most 2.507), scan_mode_tree_1_1/A 2.904 ns (at most 2.507)
   PASS  slack        48 of 48 items passed, 136 s
   PASS  lvs          10 of 10 items passed, 767 s

The ``scan_mode`` port drove the eight buffers of its tree's top level
directly, across the die, and repair leaves the net alone because it is
held constant in both modes. T9's layout had the same structure and stayed
under the limit by placement alone. The tree builder now puts a
``sg13g2_buf_16`` beside the pin of ``scan_mode`` and of ``scan_en``
(``TOP_SCAN_ROOT_BUFFER``), which drives the trunk.

T11: one buffer over its capacitance limit
------------------------------------------

With the root buffers (sources of ``ad9b86c``) the ``scan_mode`` tree met
the slew limit, and the flow read +0.500 ns setup and +0.111 ns hold. The
whole run failed ``electrical`` again, on one pin, and was stopped during
DRC after ``lvs`` had passed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 110 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2667/X 304 fF (at most 300)

The routed repair left a ``sg13g2_buf_1`` at its limit on its own
extraction, which reads the wires at the rules' nominal capacitance. The
ECO stage now runs ``repair_design`` with 10% margins on slew and
capacitance after that repair, in the incremental session that removes the
cells without loads (sources of ``d525e9f``, run T12); on T12's layout it
resized one cell.

T12: every check but the die-area goal
--------------------------------------

T12 is the whole run with ``--record`` on the top rebuilt from the sources
of ``d525e9f`` (partition P13), with the kit's main, extra and density rules:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 145 s
   PASS  slack        48 of 48 items passed, 145 s
   PASS  gatesim      24 of 24 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 571 s
   PASS  lvs          10 of 10 items passed, 783 s
   PASS  drc          3 of 3 items passed, 1869 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 1.0017e+07 (at most 9e+06) [open: ...]
   figures: die_area_um2=1.0017e+07 cell_area_um2=4.8258e+05 wire_length_um=5.7293e+06 power_mw=106.06 setup_slack_ns=0.50887 hold_slack_ns=0.10511
   SIGNOFF OPEN frymburk_rtr (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T9
     - T12
   * - setup, slow (ns)
     - +0.343
     - +0.509
   * - hold, fast (ns)
     - +0.126
     - +0.105
   * - cell area (um2)
     - 445,542
     - 482,576
   * - power (mW)
     - 106.4
     - 106.06
   * - IR drop
     - 0.276%
     - 0.277%
   * - cells that drive nothing
     - 105
     - 0

The mutant draw is T9's, with the same three survivors (1, 5 and 21) and 20
of 20 control mutants caught. ``record`` renewed ``runs/signoff.csv`` and so
was not compared in this run. The run took 36 minutes beside the own checks.

R3 and T13: the layout that a clean checkout builds
---------------------------------------------------

R3 ran ``make release`` with 8 threads in a clean checkout of ``547fea3``.
The partition came out equal to P13, bit for bit, and passed the release
bars with 30 checks. The top did not equal T12's: its synthesis reads the
partition's view where it exists but did not depend on it, so T12's netlist
had been synthesized against an earlier partition's views (19,666 cells),
while R3 synthesized against P13's (19,399 cells). The top's release run:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 1.0017e+07 (at most 9e+06) [open: ...]
   FAIL  record       16 of 18 items passed, 0 s
         fail cell_area_um2: 4.5868e+05, recorded as 4.8258e+05 (within 9.65e+03)
         fail wire_length_um: 5.4517e+06, recorded as 5.7293e+06 (within 1.15e+05)
   SIGNOFF FAIL frymburk_rtr (not signed off): 29 passed; failed: goals, record; not applicable: frozen, rebuilt, faults

Its release bars leave the kit's extra rules out above 10,000 cells. Every
own check and bad case passed, and the call took 62 minutes. The top's
synthesis now depends on the partition's views (``5e85141``), and the main
build then rebuilt the top to R3's DEF and GDS, bit for bit. T13 is the
whole run of that layout with the extra rules and ``--record``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 84 s
   PASS  slack        48 of 48 items passed, 84 s
   PASS  gatesim      24 of 24 items passed, 217 s
   PASS  mutants      2 of 2 items passed, 537 s
   PASS  lvs          10 of 10 items passed, 758 s
   PASS  drc          3 of 3 items passed, 1962 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   figures: die_area_um2=1.0017e+07 cell_area_um2=4.5868e+05 wire_length_um=5.4517e+06 power_mw=104.71 setup_slack_ns=0.43229 hold_slack_ns=0.10671
   SIGNOFF OPEN frymburk_rtr (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T12
     - T13
   * - top netlist after synthesis (cells)
     - 19,666
     - 19,399
   * - setup, slow (ns)
     - +0.509
     - +0.432
   * - hold, fast (ns)
     - +0.105
     - +0.107
   * - cell area (um2)
     - 482,576
     - 458,677
   * - power (mW)
     - 106.06
     - 104.71
   * - IR drop
     - 0.277%
     - 0.272%

The mutant draw and its three survivors are those of T9 and T12. The run
took 36 minutes, beside the top's fill-timing, utilization and growth runs at its start.

R4 then ran ``make release`` in a clean checkout of ``5601423``, which holds
T13's record. It built both levels equal to P13 and T13, bit for bit, and
the top's release run gave:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL frymburk_rtr (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

Every own check and bad case passed, and the call took 56 minutes.

R5, ``make release`` in a clean checkout of ``b1c9104``, is the release run
of release 1.0. Its top run gave the same verdicts and figures as R4::

   FAIL  goals        2 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=1.0017e+07 core_area_um2=9.9215e+06 cell_area_um2=4.5868e+05 power_mw=104.71 setup_slack_ns=0.43229 hold_slack_ns=0.10671
   SIGNOFF FAIL frymburk_rtr (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

Both levels' DEF and GDS files equal those of P13 and T13, every own check
and bad case passed, and the call took 52 minutes on 8 threads. As in every
release run, the kit's extra rules were left out at the top; T13 ran them on
the same GDS.

T14: the top on P14's views
---------------------------

P14 changed the partition's routed ECO (hold pads shortened), so its views
changed and the top was synthesized and built again on them (19,501 cells
after synthesis against T13's 19,399). In the flow the top's routed ECO
started from -1.072 ns (T13: -1.199 ns) and ended at +0.403 ns of setup and
+0.122 ns of hold. Its whole run with the kit's main, extra and density
rules and ``--record``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 224 s
   PASS  slack        48 of 48 items passed, 226 s
   PASS  gatesim      24 of 24 items passed, 391 s
   PASS  mutants      2 of 2 items passed, 1077 s
   PASS  lvs          10 of 10 items passed, 1680 s
   PASS  drc          3 of 3 items passed, 4014 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   figures: die_area_um2=1.0017e+07 cell_area_um2=4.473e+05 wire_length_um=5.5358e+06 power_mw=104.03 setup_slack_ns=0.42124 hold_slack_ns=0.10193
   SIGNOFF OPEN frymburk_rtr (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T13
     - T14
   * - top netlist after synthesis (cells)
     - 19,399
     - 19,501
   * - setup, slow (ns)
     - +0.432
     - +0.421
   * - hold, fast (ns)
     - +0.107
     - +0.102
   * - cell area (um2)
     - 458,677
     - 447,297
   * - power (mW)
     - 104.71
     - 104.03
   * - IR drop
     - 0.272%
     - 0.272%

The mutant draw leaves T13's three survivors (1, 5 and 21). The run took 67
minutes, the DRC 4,014 s of it, beside the own checks of the routed router,
the fill-timing runs of both levels and the pictures. Every own check of
``check-routed`` passed on P14 and T14, run as its parts, with
``check-current-density`` after the sign-off runs had ended (flat setup +0.376 ns at the
slow corner and hold +0.115 ns at the fast one; 1,168 ``clk`` port
registers within 0.187 ns of their mean, a spread of 0.278 ns; the worst
TopMetal2 element at 8.37% of its limit).

R6, ``make release`` in a clean checkout of ``17aac01``, is the release run
of release 1.1. It built the top equal to T14, bit for bit, and its top run
gave::

   PASS  drc          3 of 3 items passed, 3278 s
   FAIL  goals        2 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=1.0017e+07 core_area_um2=9.9215e+06 cell_area_um2=4.473e+05 power_mw=104.03 setup_slack_ns=0.42124 hold_slack_ns=0.10193
   SIGNOFF FAIL frymburk_rtr (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The release bars left the kit's extra rules out; T14 ran them on the same
GDS. Every own check and bad case passed, and the call took 115 minutes on
8 threads.
