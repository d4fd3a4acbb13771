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

Results
-------

These results are from the stitched partition netlist and the placed top
database. The partition netlist has 4,663 scan flops and the top 1,915. Times
are wall-clock times of the whole target with 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 14 42 14

   * - check
     - result
     - figures
     - time
   * - ``check-scan-rtr_port_pair``
     - pass
     - chains of 2,331 and 2,332, measured as traced
     - 6 s
   * - ``check-scan-frymburk_rtr``
     - pass
     - eight partition chains of 2,331 and 2,332, chain 8 of 1,820, chain 9
       of 95
     - 25 s
   * - ``check-xprop``, RTL
     - pass
     - 83 output bits known for 400 cycles
     - 5 s for both
   * - ``check-xprop``, netlist
     - fail
     - ``scan_out[1]``, ``[3]``, ``[5]`` and ``[7]`` unknown
     - 
   * - ``check-gating-rtr_port_pair``
     - pass
     - 4,643 of 4,663 flops gated, 99.57%
     - 3 s
   * - ``check-gating-frymburk_rtr``
     - fail
     - 1,655 of 1,915 flops gated, 86.42%
     - 3 s
   * - ``check-gating-chip``
     - pass
     - 20,227 of 20,567 flops gated, 98.35%
     - 6 s
   * - ``check-bist-netlist-rtr_port_pair``
     - pass
     - both BIST runs done, BIST_RESULT 0 three times
     - 12 s
   * - ``check-bist-netlist-frymburk_rtr``
     - pass
     - both BIST runs done, BIST_RESULT 0 three times
     - 9 s
   * - ``check-sram-enables``
     - pass
     - about 4,300 writes and as many reads in each macro of pair 0 in the
       workload, none at idle, no fault
     - 5 s

The unknown scan outputs come from the partition's second chain, which ends
on a bit of ``u_out_port1.tx_code`` (bit 1 in this netlist). That register has
no reset, so its output stays unknown until a flit passes through port 1. At the top 260 flops are
ungated: 140 in ``u_csr`` and 92 in ``u_axil_slave``, whose enables were not
made into gates, 8 in each allocator's ``vc_pointer``, 5 in ``u_bist_ctrl``,
the six synchronizer stages and one parity flag. The chip as a whole meets
95%, but falls short of the 99% that the specification estimates.
