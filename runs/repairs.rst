Repairs of lost tails and reset outputs
======================================

Three hangs had one cause, and the registers behind the link and AXI4-Lite
outputs took their reset through an asynchronous clear that no timing check
covered. Both were repaired in the RTL and the constraints together, and both
levels were laid out again with every change (P15, T15), and the top once
more with its routed repair aimed lower (T17).

Packets that lose their tail
----------------------------

The output VC of a packet that ended without its tail was freed only by a
later buffered head of the same input VC at the front of its queue, or once
the whole port had drained while its sampled ``alive`` was low. Three bench
runs reproduce the cases that this left owned for good. They were written
first and failed on the RTL before the repair::

   ERROR [edge 6085] bist_open_packet: BIST hung with a packet open across the stop time:
     STATUS reads 04 4000 cycles after the start, input 3 delivered 2 of its 2 stop-time
     flits on output 4 VC 0 and input 4 0 of its 1 for that VC, rx3_ready 0
   ERROR [edge 2433] short_resets: ports 3 and 2 deadlocked after upstream resets of 1 and
     4 cycles: output 1 VC 0 and output 5 VC 1 stay owned by the packets that the resets cut
   ERROR [edge 2510] discarded_head (a single-flit packet with an ID beyond the table):
     output 6 VC 0 stays owned by input 4's packet that the discarded flit ended

Each input port now drives ``desc<l>_drained[v]``, high while input VC ``v``
holds no flit and forwards no packet, and the top frees the output VC that
such an input VC owns at the next edge and counts it in ORPHAN_COUNT. A BIST
start ends every packet still open once the stop window has run out. The
first repair left ``bist_open_packet`` failing in its first case: the
packet state runs on the slice's gated clock, which had closed
before the stop window ran out, so the packet was never ended. It passed
with every gate held open (CTRL[0]), and the slice's activity now includes a
pending end of an open packet (``209f485``). Every bench run then passed at
both levels.

Reset outputs
-------------

The timer leaves set and clear arcs out of its search, so the path from a
synchronizer through the reset tree and a register's clear to an output was
never held to the port budgets. With the arcs turned on for one search
(``checks/reset_outputs.tcl``, run by ``make check-flat-timing`` in ``func``
mode), the layouts of the RTL before the change showed 105 outputs reached
through a clear, at the slow corner:

.. list-table::
   :header-rows: 1

   * - outputs
     - worst slack through a clear, before (ns)
     - after
   * - ``tx<p>_type``, ``tx<p>_valid``, ``tx<p>_vc``
     - -4.127, -4.063, -3.813
     - not reached
   * - ``rx<p>_credit``, ``tx<p>_alive``, ``rx<p>_ready``
     - -3.680, -3.474, -3.234
     - not reached
   * - AXI4-Lite outputs (7.0 ns budget)
     - +4.243
     - not reached

Timed at each level with the arcs enabled in the constraints, the same
layouts missed by up to 4.682 ns in the partition, at outputs that feed the
top's registers (``desc0_valid``), and 2.055 ns at the top. Meeting the link
budget through a clear was out of reach: the reset arrives at a pair's pin
3.0 ns into the cycle, which leaves 1.2 ns for the tree, the clear and the
wire, where clear to pin alone takes up to 2.0 ns. The registers that drive
the link and AXI4-Lite outputs therefore take the reset through their data
path, one edge after the rest of the logic, and the flat check now fails on
any output but the scan outputs that a path through a set or clear reaches.
On the layouts of P15, T15 and T17 it finds none of 617. The arcs stay off in the
constraints, because the paths through a clear to the block's own
registers, clock gates and SRAMs would then fail at the partition's pins;
each of those is held in reset itself or holds data that the reset
discards.

The top's reset pins are asynchronous in ``func`` mode, with a bound of
1.5 ns to their synchronizers and a ``[[crossing]]`` entry of scheme
``reset``, so the sign-off crossing check now examines both synchronizers.
With the pins untimed, synthesis inferred no clock gate in the top ("no
clock gates: no enable can be taken"), and the top's own gated flops fell
to 88.08%. The synthesis script now times the two pins at their clock's
edge for synthesis alone (``d7db68e``), which gives the top back its 210
gates.

Layout
------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - flow setup, hold (ns)
     - note
   * - trial 1
     - drained flags only
     - partition +0.056, +0.129; top +0.409, +0.126
     - the loop's timing is unchanged
   * - trial 2
     - and the output registers
     - top -0.202, +0.101
     - the routed repair sized a NOR gate on a 443 um net of the loop down
   * - trial 2, ECO sizes on scaled wires
     - ``11ee5a7``
     - top +0.077
     - 2 cells sized up
   * - main, reset pins asynchronous
     - and the slice-gate fix
     - top -0.103 with sizing alone
     - a crossbar net of about 2 mm behind a ``buf_1`` and a ``buf_2``
   * - main, ECO sizes and buffers
     - ``33a509f``
     - top +0.143, +0.112
     - 2,763 buffers, no router violation; no clock gate in the top
   * - gates back
     - ``d7db68e``
     - partition +0.131, +0.128; top +0.165, +0.120
     - one buffer 304.7 fF against 300 fF in sign-off
   * - limits repaired on routed wires
     - ``c669d90``
     - partition +0.131, +0.128; top +0.165, +0.120
     - with the fill as grounded wires the top missed by 0.468 ns
   * - top slew limited to 0.75 ns
     - ``62f84cf``
     - top +0.396, +0.106
     - sign-off: 8 pins of the test-pin trees over the slew limit
   * - P15, T15
     - repeaters on the test-pin trees (``45edecd``)
     - partition +0.131, +0.128; top +0.370, +0.106
     - with the fill as grounded wires, partition +0.031 and top +0.314; the
       top's own cells at 56.1% of their rows
   * - trial 3
     - routed repair aimed at 0.2 ns instead of 0.7 ns
     - top +0.048, +0.106
     - 51.6% of the rows; with the fill -0.141 ns on the crossbar's nets into
       ``xout`` pins
   * - T17
     - and the scaled-wire sizing at 0.25 ns (``5aa079e``, ``8c9e097``)
     - top +0.229, +0.105
     - 51.7% of the rows; with the fill +0.033 ns

With the fill's squares timed as grounded wires (``make
fill-timing-frymburk_rtr``), the top of ``c669d90`` missed by 0.468 ns where
it met by 0.267 ns bare. The crossbar's select path ran through inverters of
the smallest size that drove 0.15 to 0.19 pF with slews of up to 1.2 ns,
which the top's constraints allowed under the library's limit of 2.5 ns, and
the fill slowed it by 0.735 ns. The top's constraints now limit slew to
0.75 ns, as the partition's do. That limit then failed sign-off on 8 pins of
the ``scan_mode`` and ``scan_en`` trees, which repair leaves alone because
they are held constant: a leaf reached a clock gate 1.24 mm away with
0.885 ns of slew. The ECO puts a repeater halfway to each load of such a tree
that lies more than 400 um from its driver (38 on T15).

The routed repair extracts at the rules' nominal capacitance, while the final
stage and sign-off time the slow corner at 1.12 times it, and its rounds
ended short of their 0.7 ns target. The top's ECO therefore reads the
repaired wires scaled as sign-off does and repairs what still misses, with
no sizing down, before the incremental route. The ECO stages are generic
steps of the flow; no patch of an earlier layout is kept.

Sign-off
--------

P15, the whole run of the partition with ``--record``, gave SIGNOFF PASS
with 29 checks, setup +0.086 ns and hold +0.127 ns. T15, the whole run of
the top on P15's views with the kit's extra rules and ``--record``, passed
29 checks and left only the die-area goal open (``SIGNOFF OPEN``), with
setup +0.357 ns, hold +0.049 ns and a DRC of 1,262 s; its crossing check
examined both reset synchronizers. Every own check and bad case passed on
these layouts (doc/checks.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - P14, T14
     - P15, T15
     - P16, T17
   * - partition setup, hold (ns)
     - +0.066, +0.121
     - +0.086, +0.127
     - +0.086, +0.127
   * - top setup, hold (ns)
     - +0.421, +0.102
     - +0.357, +0.049
     - +0.231, +0.052
   * - top cell area (um2)
     - 447,297
     - 508,226
     - 466,050
   * - top's own cells over its placeable rows (limit 54%)
     - 49.3%
     - 56.1%
     - 51.7%
   * - flat setup, hold (ns, func)
     - +0.376, +0.115
     - +0.370, +0.106
     - +0.229, +0.105
   * - top setup with the fill as grounded wires (ns, flow)
     - +0.167
     - +0.314
     - +0.033
   * - static IR drop, partition and top
     - 0.141%, 0.272%
     - 0.143%, 0.274%
     - 0.143%, 0.271%
   * - flops behind gates, top and whole router
     - 98.16%, 99.40%
     - 98.56%, 99.24%
     - 98.56%, 99.24%

T15 held 60,929 um2 more cells than T14, and its own cells filled 56.1% of
their placeable rows against the 54% of the requirements. Of its growth
over synthesis, the routed ECO added 44,157 um2 (``make top-growth``), most
of it in two rounds of the routed repair that inserted 3,179 and 650
buffers to take the flow's setup from +0.155 to +0.372 ns, towards its aim
of 0.7 ns on nominal wires. That aim had been set before the ECO repaired
on wires scaled as sign-off reads them. Aimed at 0.2 ns, the routed repair
inserts 16 buffers in three rounds (trial 3), but the scaled-wire repair at
0.05 ns then left the top at +0.048 ns, and the fill, timed as grounded
wires, cost it up to 0.19 ns on the crossbar's nets into the partitions'
``xout`` pins. With the scaled-wire repair aimed at 0.25 ns it sizes 270
cells up and inserts 2 buffers, and T17 fills 51.7% of the rows with
+0.033 ns in hand under the fill. T17, the whole run with ``--record`` on
P16's partition, passed 29 checks and left only the die-area goal open,
with setup +0.231 ns, hold +0.052 ns, 104.6 mW and a DRC of 1,620 s. Its
hold margin stays below T14's +0.102 ns.

CI on the sources of ``45edecd`` failed after 810 s at
``equivalence-rtr_port_pair-bad-case``: on P15's stitched netlist the
swapped gate lies in an input port's pointer comparison, and the
equivalence tool ended with no answer (exit 2, "no relation between the
registers was found"), where the case asks for a difference. The proof now
starts both designs from the core reset, ``rst_n`` low for two edges
(``9d5bf77``): the netlist is proved equal and the bad case is found not
equal, each in about nine minutes on four threads.

P15's mutant draw left three survivors: ``count_drop_full`` inverted and
``ready_sample`` stuck at 0 in slice-gate enables (power only, as before),
and the input port's previous ``alive`` read inverted. Worked through on a
copy of the RTL, that mutant ends a packet one edge late after a falling
``alive``, and the bench's window around the freeing edge hid the shift; the
new gate term had masked the ``dead_upstream`` case that used to catch it.
``short_resets`` now times that freeing to the exact edge (``23ed4e2``), and
the mutant fails it by one edge at both of its cases. T15's draw leaves the
three survivors that the review page analyses.

P16 and T16 are whole runs, without ``--record``, on a build of ``9d5bf77``
that gave P15's and T15's DEF and GDS files again bit for bit. The
partition's draw, now on the bench that times the freeing edge, catches the
``alive`` mutant and leaves only the two gate enables; every other figure
equals P15's and T15's. P16's IR currents, with T17's, are those that
``make check-current-density`` read. From the two reports::

   PASS  mutants      2 of 2 items passed, 264 s
           note: survivor 26 (all): rtl/rtr_in_port.sv:515: u_in_port1.count_drop_full inverted ...
           note: survivor 101 (control): rtl/rtr_out_port.sv:128: u_out_port0.ready_sample stuck at 0 ...
   SIGNOFF PASS rtr_port_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  crossings    3 of 3 items passed, 32 s
   PASS  drc          3 of 3 items passed, 1668 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.0017e+07 (at most 9e+06) [open: ...]
   figures: ... synth_cells=19612 ... cell_area_um2=5.0823e+05 ... power_mw=106.11
     period_ns=7.518 setup_slack_ns=0.35707 hold_slack_ns=0.048931 ...
   SIGNOFF OPEN frymburk_rtr (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

From T17's report::

   PASS  crossings    3 of 3 items passed, 36 s
   PASS  drc          3 of 3 items passed, 1620 s
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=19612 ... cell_area_um2=4.6605e+05 ... power_mw=104.56
     period_ns=7.518 setup_slack_ns=0.23136 hold_slack_ns=0.05227 ...
   SIGNOFF OPEN frymburk_rtr (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
