Partition sign-off runs
=======================

The partition was run through the whole sign-off command on the layouts of
runs P4, P5, P6 and P7 in the run table. Each run rebuilt the
partition from its RTL with ``make gds-rtr_port_pair views-rtr_port_pair``
and then ran ``signoff run signoff/rtr_port_pair.toml``.

P4: first closure
-----------------

.. code-block:: text

   FAIL  slack      setup/func/slow_1p08V_125C: -0.19777 ns, bist_hold to
                    gen_slice_gate[0].u_gate.u_cell/GATE; 2 of 11075 endpoints miss
   FAIL  structure  unread_input: 27 unread inputs not listed: rb_wdata[10] ...
   FAIL  rtl        sync/rst_n: the design's JSON says "sync": true, but rst_n
                    resets registers only asynchronously
   FAIL  gatesim    22 of 22 fail from ones: ERROR [edge 4] the AXI4-Lite slave
                    takes an access while the core is in reset
   FAIL  mutants    all: 73.333 % (at least 85), 22 of 30 caught

DRC, LVS, routing, antennas, grid, IR drop, hold and the electrical checks
passed. The setup miss came from a partition input that reached the root
clock-gate enables through logic: a gate is clocked at the root of the tree,
so the tree's 1.4 to 1.6 ns below it came off a path that the pin budget
already gave 70% of the period. The BIST hold is now registered at the pin.
The unread write-data bits are listed with their reason, the partition's
reset is described as asynchronous, and the bench judges the register port
only once the power-up resets have acted, since a netlist run starts from
any state.

P5: BIST hold registered
------------------------

.. code-block:: text

   FAIL  slack      setup/func/slow_1p08V_125C: -0.017478 ns, cg_force to
                    gen_slice_gate[0].u_gate.u_cell/GATE; 2 of 11077 endpoints miss
   FAIL  mutants    all: 73.333 % (at least 85), 22 of 30 caught
   SIGNOFF FAIL rtr_port_pair: 26 passed; failed: mutants, slack

The same path remained from the gate-override pin, which is now registered
at the pin as well. The partition's own mutant draw left eight survivors in
the destination tables and their register access, because no run wrote or
read most entries. The errors run now writes every entry of every port,
reads each back with its parity, writes past the table at an address whose
low bits name a real entry, and reads every entry after a core reset.

P6: gate override registered
----------------------------

The run on the sources of commit 3efba09 gives SIGNOFF PASS. It took 33
minutes on 8 threads, of which the DRC deck with the kit's extra rules took
most. The figures it wrote are in ``runs/signoff.csv``, which later runs are
held to.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 31 points of power.sources;
         VSS at the 31 points of power.sources
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1969 s
         note: density was not checked
   figures: synth_cells=16008 power_mw=18.875 setup_slack_ns=0.028741 hold_slack_ns=0.12499
   SIGNOFF PASS rtr_port_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals,
   faults, record

P7: scan outputs buffered, grid pitch of the top
------------------------------------------------

The run on the sources of commit ca67bbb gives SIGNOFF PASS in 16 minutes.
Since P6 the flow gives the cut layers the technology LEF's resistance, the
TopMetal1 pitch is 33.6 um, each chain ends on a buffer of its own at its
``scan_out`` pin and on a flop that the reset clears, and the views are timed
with scaled wires. The run was made with ``--record``, so ``runs/signoff.csv``
now holds its figures.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
         drop/VSS 0.1535 % (at most 1), 1.84 mV at clkbuf_leaf_11_clk
   PASS  lvs          10 of 10 items passed, 438 s
   PASS  drc          3 of 3 items passed, 968 s
         note: density was not checked
   SIGNOFF PASS rtr_port_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals,
   faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - P4
     - P5
     - P6
     - P7
   * - worst setup slack (ns)
     - -0.198
     - -0.017
     - +0.029
     - +0.125
   * - worst hold slack (ns)
     - +0.122
     - +0.119
     - +0.125
     - +0.119
   * - static IR drop, fed at the strap ends
     - 0.149% (a separate run)
     - 0.148%
     - 0.154%
     - 0.154%
   * - utilization with fill and ties (sign-off)
     - 53.4%
     - 53.5%
     - 53.3%
     - 53.4%
   * - power in the workload (mW)
     - 18.7
     - 18.9
     - 18.9
     - 19.1
   * - mutants caught, all and control
     - 73% and 70%
     - 73% and 70%
     - 93% and 80%
     - 93% and 80%

P9: active and metal fill, density rules on
-------------------------------------------

The sources of commit ``f8630cd`` rebuild the layout of P8: the partition's
RTL and stage scripts did not change, and the final DEF is the same file.
Its GDS now carries active and metal fill from ``flow/fill.py``, and the
configuration turns on the kit's density rules. The bench has the
``dead_upstream`` run as well, on the top's fixed RTL above the partition's
netlists. ``signoff run signoff/rtr_port_pair.toml --record`` gave SIGNOFF
PASS, with 29 checks passed, in 23 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1087 s
   PASS  lvs          10 of 10 items passed, 478 s
   PASS  ir           2 of 2 items passed, 448 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: die_area_um2=1.8005e+06 power_mw=19.019 setup_slack_ns=0.12513 hold_slack_ns=0.11938
   SIGNOFF PASS rtr_port_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The deck ran the kit's main, extra and density rules with no marker. The
fill brought the global densities from 33.8% to 36.5% on Activ, from 8.8 to
25.6% to 37.5 to 47.5% on Metal1 to Metal5, and from none to 47.5% on
TopMetal2; TopMetal1 needs none at 29.2% (``build/rtr_port_pair/logs/fill.log``). The die,
1,800,465 um2, is within the specification's goal of 1,850,000 um2. Only the
power figure moved in the record, from 19.06 to 19.02 mW.

P10: the partition of the mirrored outline
------------------------------------------

P10 is the partition of attempt 4 of the record *Top outline against 9.0
mm2*, built in a clean checkout of commit ``fa00d12``: its north pins in one
group at the west end, a 98 um feed-through channel for the top east of
them, ``VDD`` TopMetal1 straps half a pitch from the ground straps, and a
setup repair on the routed layout. The kept layout is still that of P9. The
first run failed the IR check, because the configuration's feed points still
lay on the old straps' ends; with the points written anew by
``flow/power_sources.py``, ``signoff run signoff/rtr_port_pair.toml
--record`` gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 71 s
   PASS  ir           2 of 2 items passed, 553 s
   PASS  lvs          10 of 10 items passed, 576 s
   PASS  drc          3 of 3 items passed, 1150 s
   figures: die_area_um2=1.8005e+06 cell_area_um2=5.4677e+05 wire_length_um=2.1771e+06 power_mw=19.01 setup_slack_ns=0.064901 hold_slack_ns=0.12182
   SIGNOFF PASS rtr_port_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup fell from +0.125 ns (P9) to +0.065 ns; the worst paths run from the
crossbar inputs to the output registers, through a hold pad. The record file
of this commit keeps P9's figures, because P10's layout is not the kept one.

P11 and P12: whole runs on the mended fill
------------------------------------------

The partition's GDS changed after P9 when the fill squares were moved onto
the 5 nm grid, so P11 ran the whole sign-off again on the main build's
layout of P9 with that fill (sources of ``b05406a``), ahead of the top's
whole run T9, whose ``lvs`` and ``levels`` need a passing run of the
partition on the same GDS. P12 repeated it after the bench's SRAM model
gained its check of the datasheet's rule around ``BIST_EN`` (sources of
``886533a``). Both gave ``SIGNOFF PASS rtr_port_pair: 30 passed`` in about
18 minutes, with P9's figures and the kit's main, extra and density rules
clean. P12's mutant draw:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 311 s
         note: survivor 26 (all): rtl/rtr_in_port.sv:483: u_in_port1.count_drop_full inverted in ...
         note: survivor 29 (all): rtl/rtr_pair_regs.sv:160: u_pair_regs.rb_rdata is never reset
         note: survivor 101 (control): rtl/rtr_out_port.sv:121: u_out_port0.ready_sample stuck at 0 in ...

28 of 30 and 19 of 20 control mutants are caught; the BIST write on entry,
a survivor before, now breaks the model's check.

P13: cells that drove nothing removed
-------------------------------------

The scan stage moves every inferred clock gate's test enable from its tie
cell to ``scan_mode``, and until now it left those tie cells in place with
no load: 1,347 ``sg13g2_tielo`` cells and one inverter in each partition of
P9 to P12, found by the new ``make check-dead-cells``. The flow now removes
such cells after the scan swap (1,345), after the stitch (4, which drove only
the flops' own scan inputs) and after the routed hold repair (none). The
partition was rebuilt from its floorplan with the sources of ``372bb32``
and ran the whole sign-off twice. The first run failed only ``record``::

   fail power_mw: 18.52, recorded as 19.02 (within 0.38)

and the second, with ``--record``, renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 286 s
   PASS  ir           2 of 2 items passed, 390 s
   PASS  lvs          10 of 10 items passed, 400 s
   PASS  drc          3 of 3 items passed, 1052 s
   figures: die_area_um2=1.8005e+06 core_area_um2=1.7427e+06 cell_area_um2=5.3705e+05 wire_length_um=2.0859e+06 power_mw=18.52 period_ns=7.518 setup_slack_ns=0.025848 hold_slack_ns=0.12103
   SIGNOFF PASS rtr_port_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - P12
     - P13
   * - placed cells
     - 29,903
     - 28,764
   * - cell area (um2)
     - 546,085
     - 537,046
   * - utilization
     - 53.4%
     - 52.9%
   * - setup, slow (ns)
     - +0.125
     - +0.026
   * - hold, fast (ns)
     - +0.119
     - +0.121
   * - power (mW)
     - 19.02
     - 18.52
   * - IR drop
     - 0.153%
     - 0.141%

The die is unchanged, because the floorplan sizes it before the tie cells
are inserted. Setup is now thin: the worst paths run from the crossbar
inputs ``xout1_code`` through a hold pad (``sg13g2_dlygate4sd3_1``, 0.63
ns) into the output register ``u_out_port1.tx_code``, as in P10, whose
clock arrives 0.26 ns before the clock pin that the input budget refers to
(2.00 ns against 1.75 ns). P12's worst path was not kept for comparison.
The mutant draw is P12's:
28 of 30 and 19 of 20 control mutants, with the same three survivors. The
kit's main, extra and density rules found no marker.

With the fill's squares as grounded wires, the flow's extraction of P13
reads -0.005 ns on these paths (+0.010 ns without them; runs/fill.rst). A
trial on a copy of P13's build replaced the routed hold repair with the
router's own repair of routed timing, aimed 0.1 ns past zero with 1% of the
period kept for the fill. It found 53 endpoints short of that aim, could
not repair them and kept +0.011 ns::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RCX-0973] Changes to the clocks of late registers (2) were undone,
   since they gained too little: setup slack 0.011, total 0.000, hold slack 0.150

The pad that these paths need for hold at the fast corner is 0.63 ns at the
slow corner, and no resizing shortens it without breaking hold. The trial
was not kept.

The release run R3, ``make release`` in a clean checkout of ``547fea3``,
built the partition's DEF and GDS equal to P13's, bit for bit, and its
partition run passed the release bars with 30 checks, ``record`` among
them.

R4 and R5, in clean checkouts of ``5601423`` and ``b1c9104``, built it equal
to P13 again, and both partition runs passed the release bars::

   SIGNOFF PASS rtr_port_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults

P14: hold pads shortened in the routed ECO
------------------------------------------

The hold repair of the clock-tree stage pads the paths from the crossbar
inputs on estimated wires and marks its pads ``dont_touch``, so the routed
repair of P13 could not shorten them. On the routed wires many of them keep
0.17 to 0.22 ns of hold at the fast corner against the margin of 0.1 ns. A
probe on P13's routed database, in the ECO's own extraction, swapped the pad
``hold14172`` on the path from ``xout1_code[60]`` into
``u_out_port1.tx_code[60]``:

.. list-table::
   :header-rows: 1

   * - pad cell
     - setup, slow (ns)
     - hold, fast (ns)
   * - ``sg13g2_dlygate4sd3_1`` (P13)
     - +0.012
     - +0.225
   * - ``sg13g2_dlygate4sd2_1``
     - +0.312
     - +0.110
   * - ``sg13g2_dlygate4sd1_1``
     - +0.403
     - +0.074
   * - ``sg13g2_buf_1``
     - +0.541
     - +0.025

The routed ECO (``flow/eco.tcl``) now takes each delay cell whose output has
less than ``HOLD_PAD_SETUP_MARGIN`` (0.3 ns) of setup slack in the ECO's
extraction and gives it the fastest of ``HOLD_PAD_CELLS`` that keeps its hold
slack at ``HOLD_SLACK_MARGIN`` (0.1 ns) or more, restoring ``dont_touch``
where it was set; the hold repair after it pads again any path left short.
In P14 it shortened 15 pads, eight from ``sd3`` to ``sd2`` and seven from
``sd2`` to ``sd1``, all on the port-1 paths. The pads of port 0, such as
``hold14137`` with 0.18 ns of hold, cannot go to ``sd2`` within the margin,
and stay as they were. The hold repair after the swap found 25
endpoints short and inserted 759 buffers, as in P13. A trial with a setup margin of 0.6 ns gave the same
DEF and GDS, bit for bit.

The partition was rebuilt from its floorplan, since the flow's settings are
an input of every stage, and its whole run with ``--record`` renewed
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 473 s
   PASS  ir           2 of 2 items passed, 707 s
   PASS  lvs          10 of 10 items passed, 719 s
   PASS  drc          3 of 3 items passed, 2027 s
   figures: die_area_um2=1.8005e+06 core_area_um2=1.7427e+06 cell_area_um2=5.3703e+05 wire_length_um=2.0859e+06 power_mw=18.522 period_ns=7.518 setup_slack_ns=0.066144 hold_slack_ns=0.12105 timed_endpoints=25234 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rtr_port_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC took longer than in P13 (1,052 s) because the top's layout was built
beside it. Setup rose from +0.026 to +0.066 ns; the worst path now runs from
``xout0_code[56]`` through the unchanged pad ``hold14137``
(``sg13g2_dlygate4sd3_1``, 0.624 ns) into ``u_out_port0.tx_code[56]``. Hold
(+0.121 ns), power (18.52 mW), IR drop (0.141%) and the cell area (537,033
against 537,046 um2) are within a few units of P13's, and the mutant draw
leaves the same three survivors.

R6, ``make release`` in a clean checkout of ``17aac01``, built the
partition equal to P14, bit for bit, and its run passed the release bars::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rtr_port_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
