Design review
=============

The plan went through two design reviews. The first worked by reading and by
arithmetic from the kit's Liberty and LEF views, and the second by reading.
Each case below is a fault that a review showed with a concrete failing case.
Cases R1 to R11 come from the first review and S1 to S6 from the second. Each
fix is part of the :doc:`specification` and, where it is seen at the pins or
registers, of the :doc:`interface` page.

Tests named in the last column are runs of the top-level testbench with
``+test=NAME``. The other entries are runs of the flow or of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A flit whose descriptor must wait has nowhere to keep its route.
       Input 2 sends a 40-flit packet to output 5 while input 0 holds that
       output, then single-flit packets to outputs 1, 3 and 6. Once the
       4-entry queue is full their routes exist nowhere, since the SRAM words
       hold only the codeword.
     - high
     - A slot store of type, output port and parity for each of the 256
       slots of a port, and a descriptor sender per VC with its own pointer.
       The partition grows by about 0.12 to 0.16 mm2.
     - ``contention``
   * - R2
     - A reset of the core alone breaks the link credits. The upstream keeps
       its 84 credits and sends into a port in reset, its 44 outstanding
       credits never return, and the downstream returns 50 credits for flits
       sent before the reset.
     - high
     - ``rx<p>_ready`` and ``tx<p>_ready``, low in reset, with credits
       reloaded when ready rises and flits that arrive while it is low
       dropped and counted.
     - ``resets``
   * - R3
     - The crossbar does not fit a top strip sized at 54%. About 714 wires
       cross the middle of a 141 to 169 um strip that offers 671 to 805 raw
       horizontal tracks.
     - high
     - A routing band of about 170 um with a placement blockage that admits
       only repeaters, and 54% measured over the placeable area. The top
       becomes about 2.1 to 1.
     - top global route with no overflow, the utilization script
   * - R4
     - The drop along each partition's TopMetal1, about 24 mV (2.0%) when
       fed from the north alone, is counted at neither level, because the
       partition was analysed as fed along its whole pins and the top sees
       only pin currents.
     - high
     - The partition's analysis takes its sources at the north ends of its
       TopMetal1 straps, TopMetal1 is sized for that run, and the 1.6% is
       split 1.0% to the partition and 0.6% to the top.
     - signoff ir at both levels
   * - R5
     - An upset in one-copy state is neither detected nor contained. A
       flipped ownership bit blocks an output VC for good, and a flipped VC
       bit lets the upstream overfill a buffer, losing one flit and
       duplicating another.
     - medium
     - Predicted parity on ownership, credit counters and descriptor queues
       into a sticky error and a counter. A flit at a full VC is dropped and
       counted, and an excess credit pulse is ignored and counted.
     - ``errors``, ``lockstep``
   * - R6
     - Degraded mode could commit only allocator A, so a stuck fault in A is
       committed, misrouting a flit, starving an input or popping an empty
       queue.
     - medium
     - Degraded mode commits either copy, and a legality check aborts and
       counts an illegal commit.
     - ``lockstep``
   * - R7
     - BIST started in mid-traffic overwrites buffered flits with zeros,
       which pass both syndrome checks as valid codewords.
     - medium
     - A start is refused with SLVERR unless the router is idle, ready stays
       low while the test runs, and the pointers are reset at its end.
     - ``bist``, the netlist BIST simulation
   * - R8
     - ``grant<l>`` drives the read-pointer select and SRAM port B within
       the cycle, which breaks the rule that partition inputs drive only
       registers. Registering it instead puts the data a cycle behind the
       crossbar select.
     - medium
     - ``grant<l>`` is the one stated exception, split 40% top and 60%
       partition, and a register added between SA and XB is mirrored in the
       crossbar select.
     - placed timing at the slow corner, flat timing across the hierarchy,
       ``workload``
   * - R9
     - The allocation loop as first drawn takes about 8.05 ns at the slow
       corner against 7.518 ns, with the next-priority compare and the
       availability logic inside it.
     - medium
     - The registered priority states are compared at the start of the
       cycle, output VC availability is registered ahead, and the commit
       select is buffered as a tree.
     - placed timing at the slow corner
   * - R10
     - A 15% partition share (0.88 ns) cannot carry the crossbar path from
       XO registers spread along 1.4 mm of macro edge to the north pins,
       which takes 0.91 to 1.05 ns.
     - medium
     - The split starts at 30% partition, 50% top and 20% partition, and
       the specification derives it.
     - flat timing across the hierarchy
   * - R11
     - With turned macros and 0.30 to 0.36 mm2 of cells, a 960 x 1,540 um
       partition is only 46 to 50% utilized.
     - medium
     - The core is sized from 52% after the first synthesis. The slot stores
       of R1 bring the cells to about 0.45 to 0.50 mm2. Unturned macros
       remain the alternative.
     - the utilization script
   * - S1
     - Resetting the core alone leaves its transmit credits wrong and can
       overrun a slow receiver. With 100 flits still unread downstream the
       router's true count is 28, but the receiver's ready never falls, so
       the router cannot learn that count.
     - high
     - Alive bits ``rx<p>_alive`` and ``tx<p>_alive``. After its reset a
       sender keeps alive low until it has seen ready low, and reloads 128
       credits when ready rises. The receiver holds ready low and empties
       its buffers while alive is low.
     - ``resets``
   * - S2
     - A packet that loses its tail locks an output VC for good. The tail is
       lost to an upstream reset, or an upset turns type 10 into 00, since
       the type bits lie outside the code. Bodies and tails that arrive
       with no head after a core reset get a stale route.
     - high
     - A head bit in the descriptor. A head at the front of its queue frees
       an output VC still owned by its input VC. Bodies and tails with no
       open packet are discarded and counted, and their credits returned.
     - ``errors``
   * - S3
     - Starting BIST drops flits that the sender launched legally before it
       saw ready fall, because ready is registered in the router and again
       in the sender.
     - medium
     - An accepted start lowers ready, accepts and forwards flits for the
       sender's 8-cycle stop time, and begins the test only when the router
       is idle again.
     - ``bist``
   * - S4
     - An AXI access in flight hangs or gets the wrong response. After a core
       reset alone the slave waits for a reply that never comes. After an
       AXI reset alone a late reply for read A is returned as the data of
       read B.
     - high
     - The slave's readies are low while the core is in reset, and an
       interrupted access ends with SLVERR. After an AXI reset the slave
       accepts nothing until the core has finished the old request.
     - ``resets``
   * - S5
     - A head without a trustworthy route has no outcome and no discard
       path: ID 100 against 64 entries, an invalid entry, a table parity
       error, or a single-bit error that turns ID 4 into 5.
     - high
     - The whole packet is discarded and counted when the ID is out of
       range, the entry is invalid or fails parity, or the head's syndrome
       is nonzero. Discard credits wait in a pending counter, so that none
       merges with a read credit on the same wire.
     - ``errors``
   * - S6
     - Asynchronous reset assertion changes signals that logic still running
       samples at arbitrary times, such as the core's reply to the AXI side
       and the link outputs, and no timing check covers that.
     - medium
     - Both resets are asserted and released through three-stage
       synchronizers, so the logic behind each reset changes only just after
       its own clock edge, and those paths are timed.
     - ``resets``, placed timing at the slow corner (recovery, removal and
       paths between the domains)

The first review also put the two-port power estimate at 35 to 38% of full
load against the limit of 40%. That is not a fault, but the margin is small,
so the figure is measured on the first routed top. The review worked through
these cases without finding a fault: the 4-entry queue against its 3-cycle
round trip, the SRAM read into the XO register, SRAM input setup, the root
clock-gate enables, the link port budgets, pin pitches on both edges, the
vertical tracks of the central region, scan chain lengths, the cell estimate
per partition, a transient mismatch, an abort on a tail grant, and the
release of both levels from one reset synchronizer.

Status
------

All tests and runs in the table are planned, and none has been run yet, so
each case is covered only by a planned test at this point. A case's status
changes here when its test or run has passed.
