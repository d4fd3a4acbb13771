Netlist checks
==============

The sign-off command covers the testbench on netlists, equivalence, timing
and the physical checks. The checks on this page cover the rest of what the
statement of work asks of the netlists: a scan shift through every chain, a
four-state simulation in which no control output stays unknown after reset,
the share of flops behind clock gates, memory BIST on the final netlist and
SRAM enables only on access cycles. Every check runs from the repository
root with ``make`` and ends with ``PASS`` or ``FAIL``. A missing netlist, a
line that cannot be parsed, a crash or a time-out (``CHECK_TIMEOUT``, 1,800 s
for each simulation) fails the check.

The checks read the last netlist of each level and copy it to
``build/checks`` before they use it, so a flow that is running beside them is
never written to.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - variable
     - netlist under check (default)
   * - ``PARTITION_CHECK_NETLIST``
     - the final partition, ``build/rtr_port_pair/final.v``, or the
       stitched one, ``7_stitch.v``, until the partition is routed
   * - ``TOP_CHECK_DB``
     - the final top, ``build/frymburk_rtr/final.odb``, or the placed one,
       ``placed.odb``, written out as Verilog by the layout tool
   * - ``PARTITION_SYNTH_NETLIST``, ``TOP_SYNTH_NETLIST``
     - each level's synthesized netlist, for the clock-gating share

You can point a check at any other netlist, for example
``make check-scan-frymburk_rtr TOP_CHECK_DB=build/frymburk_rtr/global_route.odb``.

Every gate-level run uses the PDK's cell models without their specify blocks
and the SRAM's model with ``FUNCTIONAL`` defined, in four states, so every
flop and memory word starts unknown.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - what it checks
   * - ``check-scan-rtr_port_pair``, ``check-scan-frymburk_rtr``
     - Traces every chain from ``scan_in[i]`` to ``scan_out[i]`` through the
       netlist (over buffers and inverters), and requires every scan flop to
       lie on exactly one chain. It then writes a bench and shifts with
       ``scan_mode`` and ``scan_en`` high, the resets held off and every shift
       clock at 40 ns: zeros, a walking one, zeros, a random pattern and
       zeros, each the longest chain plus 64 cycles long. Every chain must
       give the walking one back after exactly its traced length and every
       later bit unchanged and known. The top runs with four copies of the
       partition netlist, so all ten chains are shifted.
   * - ``check-xprop``
     - Resets both domains for 20 cycles with both clocks running and the
       link neighbours idle and alive, releases them together, waits 10
       cycles and then checks every output bit except ``tx<p>_code`` and
       ``s_axi_rdata`` for 400 cycles. It runs on the top's RTL and on the
       top's netlist with the partition netlists, and names every output bit
       that was unknown or floating.
   * - ``check-gating-rtr_port_pair``, ``check-gating-frymburk_rtr``
     - Counts the flops of a synthesized netlist whose clock pin is driven,
       through buffers and inverters only, by the output of a
       ``sg13g2_slgcp_1``. A gate behind another gate counts. At least 95% is
       required, and the ungated flops are listed by module.
   * - ``check-gating-chip``
     - The same count over the top with four copies of the partition.
   * - ``check-bist-netlist-rtr_port_pair``
     - Runs the bench's ``+test=bist`` on the top's RTL with every partition
       replaced by the partition netlist.
   * - ``check-bist-netlist-frymburk_rtr``
     - Runs the same test on the top's netlist with the partition netlists.
   * - ``check-sram-enables``
     - Runs ``+test=workload``, ``+test=two_ports`` and ``+test=idle`` on the
       RTL with an access check bound to every SRAM wrapper
       (``tests/sram_access_check.sv``), besides the wrapper's own
       assertions.
   * - ``check-sram-bist-enable``
     - Drives the bench's SRAM model alone from a small bench
       (``tests/cases/sram_bist_enable_tb.sv``) with every access two cycles
       from each change of ``A_BIST_EN`` and ``B_BIST_EN``. The model's own
       check of the datasheet's rule of no access one cycle before or after
       such a change must stay silent. The same check runs in every bench run
       on the RTL and on the netlists.

A BIST run passes when the bench ends with ``BENCH PASS`` and prints no
error, both BIST runs of the test finish, and every read of BIST_RESULT
returns 0. A monitor bound to the top (``tests/bist_result_monitor.sv``)
prints each such read, because the bench itself prints only a mismatch.

The access check samples the macro pins on the macro's own clock while the
core is out of reset and BIST is off. Port A must be enabled only with a
write and port B only with a read, and every word must see a write and then
exactly one read before it is written again. At the end of each run no word
may be left unread, because the bench drains all traffic. The wrapper's
assertions alone do not catch an enable that is always on (see `Bad inputs`_).

``make check-netlists`` runs all of the checks above.

Runs that start in a known state
--------------------------------

The reset synchronizers have no clear, so the core reset is unknown until
three ``clk`` edges have passed. The wrapper's assertions are disabled by
``!rst_n``, which is not true while ``rst_n`` is unknown, so in a four-state
run they fail on the first two edges. For this reason ``check-xprop`` runs
without assertions, and ``check-sram-enables`` starts every register at 0,
which puts the synchronizers in reset from time 0.

Bad inputs
----------

Each check has been seen to fail on a bad input, which is kept in
``tests/cases``. The targets below build the bad input in ``build/checks``,
run the check on it, and pass only when the check fails with the expected
lines. ``make check-bad-cases`` runs all of them.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - target
     - bad input
     - seen
   * - ``check-scan-bad-case``
     - the partition netlist with its first scan data pin tied low
       (``scan_open.sed``)
     - chain 0 broken in the trace, no walking one out of chain 0, 2,379
       wrong bits, ``SCAN FAIL: 1 of 2 chains``
   * - ``check-xprop-bad-case``
     - the top's RTL with ``scan_out`` driven unknown
       (``xprop_unknown_output.sed``)
     - all ten ``scan_out`` bits named, ``XPROP FAIL``
   * - ``check-gating-bad-case``
     - four flops, one behind a buffer after a gate, one behind two gates,
       one on the clock port and one behind two inverters
       (``gating_ungated.v``)
     - 2 of 4 flops gated, 50%, ``GATING FAIL``
   * - ``check-bist-bad-case``
     - the SRAM model with bit 5 of word 37 stuck at 1 from the first BIST
       on (``sram_stuck_bit.sed``)
     - BIST_RESULT reads 0000ffff, STATUS[4] set, the bench fails
   * - ``check-sram-enables-bad-case``
     - the SRAM wrapper with port A's macro enable tied high
       (``sram_enable_tied.sed``), in the idle run
     - ``port A enabled without a write`` in all 16 wrappers, while none of
       the wrapper's own assertions fired
   * - ``check-sram-bist-enable-bad-case``
     - the small bench with port A's first BIST write in the cycle after
       ``A_BIST_EN`` rises
     - one error at edge 20 naming port A and the change to 1, the bench
       fails
   * - ``check-reset-outputs-bad-case``
     - a netlist with one output register cleared by its reset pin and one
       cleared through its data path (``reset_output.v``)
     - ``q_cleared`` reached through a set or clear, ``q_data`` not,
       ``RESET OUTPUTS FAIL``

Checks of the routed router
---------------------------

Seven more checks read each level's final layout or netlist, so they need both
levels routed. ``make check-routed`` runs
them after the netlist checks, and ``make signoff`` runs it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - what it checks
   * - ``check-flat-timing``
     - Times the whole router flat, the top's netlist with four copies of the
       partition's netlist, each read with its own parasitics (``-path
       u_pairN``), in ``func`` and ``shift`` at the slow and fast corners,
       one session each. The partition's nominal parasitics get the
       capacitance scale of the top's corners (1.12 slow, 0.88 fast).
       Setup, hold, recovery and removal must not be negative, no endpoint
       may be unconstrained, other than one that only an asynchronous input
       with a maximum-delay bound reaches (the reset pins), and every loaded
       net must carry parasitics. In ``func`` mode the flat session also turns
       the timer's set and clear arcs on for one search and fails on any
       output port but the scan outputs that a path through a register's set
       or clear reaches (``checks/reset_outputs.tcl``), since the link and
       AXI4-Lite outputs take the reset through their data path. A
       second session of each mode and corner times the top on the
       partition's views and compares the slack at every partition pin. The
       registers one stage from the link and AXI4-Lite ports must each lie
       within 0.5 ns of their mean clock arrival (3% of the period where that
       is more), which is the sign-off command's window for blocks with
       macros.
   * - ``check-power-workloads``
     - Runs the bench's ``workload``, ``two_ports`` and ``idle`` runs on the
       final netlists, dumps the activity of every net over each run's
       measurement window (the dump module in ``checks/power_workloads.sv``),
       and times it at the typical corner with the extracted parasitics.
       Standard-cell power, the total less the 16 SRAMs, must be at most 15%
       of full load at idle and 40% with two ports busy. At least 90% of the
       pins must take their activity from the dump.

   * - ``check-handoff-sdc``
     - Times each level in each mode twice in fresh sessions on its final
       netlist and parasitics, once with the project's constraints and once
       with the hand-off constraints that ``make handoff`` ships, and holds
       every endpoint's and port's setup and hold slack, the worst and total
       slack and the number of constrained endpoints to within 1e-4 ns.
   * - ``check-current-density``
     - Reads the current files of each level's sign-off IR run with its final
       DEF and holds the largest current per um of width on the top's
       TopMetal2 and the partition's TopMetal1, and per cut on the vias
       beneath them, to the kit's DC limits (SG13G2 Process Specification,
       section 2.15). It fails on an element that lies on no shape.
   * - ``check-dead-cells``
     - Reads each level's final DEF with the cells' LEFs and fails on any cell
       with outputs whose nets reach no other pin or port (fill, decap and
       antenna cells aside). ``check-dead-cells-placed`` runs it on the
       partition's stitched placement in CI. It fails on a master that the
       LEFs lack.
   * - ``check-antenna-gds``
     - Runs a copy of the kit's antenna deck on each level's final GDS, the
       top's with the partitions merged in. In the copy a diffusion protects
       a gate only on the layers at which the wiring already joins the two,
       while the kit's deck credits a driver that only a higher metal joins.
       Every rule of the antenna section must have run, and any marker fails
       (runs/antenna.rst).
   * - ``equivalence-frymburk_rtr``
     - Proves the top's routed netlist equal to its RTL with the equivalence
       tool, each partition a box compared at its pins, ``scan_en`` and
       ``scan_mode`` held at 0 and the scan outputs left out. The top has two
       clocks, so glitches on clocks and resets are not looked for. Only a
       proof passes; an answer of not equal, no answer or a time-out fails.
       The partition's stitched netlist has the same proof in CI
       (``equivalence-rtr_port_pair``), and so has its bad case
       (``equivalence-rtr_port_pair-bad-case``). The partition's proof starts
       both designs from the core reset, ``rst_n`` low for two edges: with no
       reset named, the tool gave no answer (exit 2) on the bad case of the
       netlist of P15, whose swapped gate lies in an input port's pointer
       comparison.

These checks fail on a missing input, an unparsed report line and any tool
warning that is not listed with its reason in their make include. Their bad
cases run with ``make check-routed-bad-cases``, and what each showed on the
layouts of P15 and T17 in the main build is given below:

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - target
     - bad input
     - seen
   * - ``check-flat-timing-bad-case``
     - the partition's parasitics with ``xin0_code[33]`` at 100 times its
       capacitance (``flat_heavy_net.sed``)
     - flat setup -3.282 ns from partition to partition while the
       view-based session passes, ``FLAT FAIL``
   * - ``check-flat-skew-bad-case``
     - the flat run with the port-register window narrowed to 0.05 ns
     - 653 ``clk`` port registers more than 0.05 ns from their mean, worst
       0.138 ns, ``FLAT FAIL``
   * - ``check-power-workloads-bad-case``
     - the enables of the ports' root clock gates tied high in the top and
       the partition (``power_gates_open.sed``)
     - idle at 39.9 mW, 31.2% of full load, ``POWER FAIL``
   * - ``check-handoff-sdc-bad-case``
     - the partition's ``func`` hand-off constraints with the setup budget of
       ``grant0_valid`` moved to 4.0 ns (``sdc_port_delay.sed``)
     - one figure apart by 0.993 ns, while the worst slacks agree,
       ``FAIL``
   * - ``check-current-density-bad-case``
     - every current of both IR runs twenty times its value
     - 9 TopMetal2 tap elements of the top over the limit, 64 TopVia1 vias of
       the partition, ``FAIL``
   * - ``handoff-pin-order-bad-case``
     - the flow's link-pin order with its first two pins swapped
       (``pin_order_swap.sed``)
     - ``departs from the flow's at position 1``, ``FAIL``
   * - ``check-dead-cells-bad-case``
     - the partition's final DEF with one tie cell added whose output net
       holds nothing else (``dead_cell.sed``)
     - ``dead_tie (sg13g2_tielo) drives nothing``, ``FAIL``
   * - ``check-antenna-gds-bad-case`` (in CI)
     - a gate on 150 um2 of Metal2 whose only diffusion joins it on Metal3
       (``antenna_late_diode.py``), which the kit's deck passes
     - Ant.b from Metal2 to TopMetal2, ratio 1,926.7, ``FAIL``
   * - ``equivalence-frymburk_rtr-bad-case``
     - the top's routed netlist with its first two-input NAND turned into a
       NOR (``eq_gate_swap.sed``)
     - ``Verdict: NOT-EQUIVALENT (exit 1)``, on the layout of T17
   * - ``equivalence-rtr_port_pair-bad-case`` (in CI)
     - the partition's stitched netlist with its first two-input NAND that
       reads two bits of the read-back address register turned into a NOR
       (``eq_gate_swap_reads.py``)
     - ``Verdict: NOT-EQUIVALENT (exit 1)``, on the stitched netlist of
       P15, which CI builds

Results
-------

These results are from ``make check-routed`` and the bad cases on a build
of commit ``8c9e097``, whose layouts are those of runs P15 (and P16) and
T17 bit for bit (final DEF files ``998f068d...`` and ``c9e85603...``),
with 4 threads; ``check-current-density`` ran on the IR currents of the
whole sign-off runs P16 and T17.
The partition netlist has 4,669 scan flops and the top 1,947.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - check
     - result
     - figures
   * - ``check-scan-rtr_port_pair``
     - pass
     - chains of 2,334 and 2,335
   * - ``check-scan-frymburk_rtr``
     - pass
     - eight partition chains of 2,334 and 2,335, chain 8 of 1,852, chain 9
       of 95
   * - ``check-xprop``, RTL and netlist
     - pass
     - 83 control output bits known for 400 cycles in both
   * - ``check-gating-rtr_port_pair``
     - pass
     - 4,637 of 4,669 flops gated, 99.31%
   * - ``check-gating-frymburk_rtr``
     - pass
     - 1,919 of 1,947 flops gated, 98.56%
   * - ``check-gating-chip``
     - pass
     - 20,467 of 20,623 flops gated, 99.24%
   * - ``check-bist-netlist-rtr_port_pair``, ``check-bist-netlist-frymburk_rtr``
     - pass
     - both BIST runs done, BIST_RESULT 0 three times
   * - ``check-sram-enables``
     - pass
     - no fault in any macro in the three workloads, none accessed at idle
   * - ``check-flat-timing``
     - pass
     - ``func`` slow: setup +0.229, hold +0.300, recovery +0.587, removal
       +1.237 ns; ``func`` fast: hold +0.105 ns; ``shift`` slow and fast
       pass. No output but the scan outputs is reached through a set or
       clear (617 checked). Port registers: 1,160 on ``clk`` spread over
       0.266 ns, worst 0.138 ns from their mean (slow), and 0.052 ns (fast);
       90 on ``axi_clk`` over 0.008 ns (slow). Partition pins: the view is at
       most 0.111 ns more optimistic than the flat run at the slow corner
       (hold at ``u_pair1/rx0_code[2]``; setup 0.103 ns at
       ``u_pair1/scan_out[1]``) and 0.040 ns at the fast (setup at
       ``u_pair1/xin1_code[63]``)
   * - ``check-power-workloads``
     - pass
     - standard cells 127.9 mW at full load, 37.0 mW with two ports (28.9%),
       5.9 mW at idle (4.6%); SRAMs 129.1, 32.3 and 0.003 mW
   * - ``check-handoff-sdc``
     - pass
     - both levels in both modes: every endpoint's and port's slack equal
       with the project's and the hand-off constraints (largest difference
       0 ns)
   * - ``check-current-density``
     - pass
     - on the IR currents of the whole runs P16 and T17: the worst element is a partition TopVia1 array at 16.0%
       of its limit, the partition's TopMetal1 at 1.2%, the top's TopMetal2
       at 8.4% (a tap stub) and its TopVia2 at 1.4%
   * - ``check-dead-cells``
     - pass
     - no cell without a load at either level (1,348 in the partition and 105
       at the top on the layouts of P9 and T8)

``check-antenna-gds`` found no marker in any of the 31 antenna rules at
either level of P15 and T17. ``equivalence-frymburk_rtr`` proved the routed
top netlist of T17 equal to the RTL (``Verdict: EQUIVALENT (exit 0)``, the
96,296 filler cells dropped and the 3,044 cells that only load their nets,
antenna diodes among them, let off).

At the top 28 flops are ungated: 16 in the allocators' VC pointers, 5 in
``u_bist_ctrl``, the six synchronizer stages and one parity flag.

The power figures rest on the SRAM's typical Liberty and on a simulation
without delays, so glitches are left out, and they are estimates. Flat timing
uses the flow's extraction, not the sign-off command's, and has no typical
corner.
