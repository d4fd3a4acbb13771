Design review
=============

The plan went through two design reviews, and a changed floorplan of the top,
tried and not adopted, through a third. The first worked by reading and by
arithmetic from the kit's Liberty and LEF views, the second by reading, and
the third by arithmetic from the kit's technology LEF, cell LEF and Liberty.
Each case below is a fault that a review showed with a concrete failing case.
Cases R1 to R11 come from the first review, S1 to S6 from the second and F1
to F7 from the third.
Cases M1 to M3 come from the two protocol models described on the
:doc:`models` page, and no review found them. Each fix is part of the
:doc:`specification` and, where it is seen at the pins or registers, of the
:doc:`interface` page.

Tests named in the table are runs of the top-level testbench with
``+test=NAME``. The other entries are runs of the flow, of the project's
netlist checks or of sign-off, and run records are cited by their titles.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 14 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A flit whose descriptor must wait has nowhere to keep its route.
       Input 2 sends a 40-flit packet to output 5 while input 0 holds that
       output, then single-flit packets to outputs 1, 3 and 6. Once the
       4-entry queue is full their routes exist nowhere, since the SRAM words
       hold only the codeword.
     - high
     - A slot store of type, output port and parity for each of the 256
       slots of a port, and a descriptor sender per VC with its own pointer.
     - ``contention``
     - passes on the RTL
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
     - passes on the RTL
   * - R3
     - The crossbar does not fit a top strip sized at 54%. About 714 wires
       cross the middle of a 141 to 169 um strip that offers 671 to 805 raw
       horizontal tracks.
     - high
     - A routing band of 170 um with a placement blockage that admits only
       repeaters, and 54% measured over the placeable area. As built, the
       logic band above it takes the loop fence's height only over a central
       column, and the top is 1.84 to 1.
     - top routing, the utilization script
     - routed with no overflow and no router violation, 53.1% of the
       placeable area on the routed layout (run T7, *Top to sign-off*)
   * - R4
     - The drop along each partition's TopMetal1, about 24 mV (2.0%) when
       fed from the north alone, is counted at neither level, because the
       partition was analysed as fed along its whole pins and the top sees
       only pin currents.
     - high
     - The partition's analysis takes its sources at the north ends of its
       TopMetal1 straps, the top feeds the partitions only there, and the
       1.6% is split 0.6% to the partition and 1.0% to the top.
     - sign-off IR drop at both levels
     - 0.154% in the partition (P8) and 0.286% in the top (T7)
   * - R5
     - An upset in one-copy state is neither detected nor contained. A
       flipped ownership bit blocks an output VC for good, and a flipped VC
       bit lets the upstream overfill a buffer, losing one flit and
       duplicating another.
     - medium
     - Predicted parity on ownership, credit counters and descriptor queues
       into a sticky error and a counter. A flit at a full VC is dropped and
       counted, and an excess credit pulse is ignored and counted.
     - ``errors``, ``lockstep``, ``backpressure``
     - passes on the RTL
   * - R6
     - Degraded mode could commit only allocator A, so a stuck fault in A is
       committed, misrouting a flit, starving an input or popping an empty
       queue.
     - medium
     - Degraded mode commits either copy, and a legality check aborts and
       counts an illegal commit.
     - ``lockstep``
     - passes on the RTL
   * - R7
     - BIST started in mid-traffic overwrites buffered flits with zeros,
       which pass both syndrome checks as valid codewords.
     - medium
     - A start is refused with SLVERR unless the router is idle, ready stays
       low while the test runs, and the pointers are reset at its end.
     - ``bist``, the netlist BIST checks
     - passes on the RTL and on the final netlists of both levels
       (:doc:`checks`)
   * - R8
     - ``grant<l>`` drives the read-pointer select and SRAM port B within
       the cycle, which breaks the rule that partition inputs drive only
       registers. Registering it instead puts the data a cycle behind the
       crossbar select.
     - medium
     - ``grant<l>`` is the one stated exception, split 40% top and 60%
       partition, and a register added between SA and XB is mirrored in the
       crossbar select.
     - ``workload``, timing of both levels, flat timing across the
       hierarchy
     - ``workload`` passes with a latency of 7. Both levels pass sign-off
       timing (P8, T7), and flat timing passes (func setup +0.520 ns at the
       slow corner).
   * - R9
     - The allocation loop as first drawn takes about 8.05 ns at the slow
       corner against 7.518 ns, with the next-priority compare and the
       availability logic inside it.
     - medium
     - The registered priority states are compared at the start of the
       cycle. As built, output VC readiness is folded into request registers
       computed after the commit, each allocator has its own request
       registers, pointers are held decoded, compare and legality are split
       by output, synthesis aims 2 ns short of the period and the loop is
       fenced at placement.
     - top timing at the slow corner
     - +0.542 ns in the top's sign-off on the routed layout (T7)
   * - R10
     - A 15% partition share (0.88 ns) cannot carry the crossbar path from
       XO registers spread along 1.4 mm of macro edge to the north pins,
       which takes 0.91 to 1.05 ns.
     - medium
     - The split is 30% partition, 50% top and 20% partition, and the
       partition's constraints apply it.
     - flat timing across the hierarchy
     - passes: partition-to-partition paths through the crossbar meet
       setup flat, and the partition views agree with the flat run within
       0.123 ns at the partition pins (:doc:`checks`)
   * - R11
     - With turned macros and 0.30 to 0.36 mm2 of cells, a 960 x 1,540 um
       partition is only 46 to 50% utilized.
     - medium
     - The core is sized from 52% after synthesis, with a growth factor for
       the cells that repair and tie cells add. The turned columns were
       kept over an unturned stack after a comparison at global route.
     - the floorplan and scan check
     - measured at every stitched placement in CI, with no run record of the
       figure yet (*Partition macro layout at global route* for the
       comparison)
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
     - passes on the RTL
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
     - passes on the RTL
   * - S3
     - Starting BIST drops flits that the sender launched legally before it
       saw ready fall, because ready is registered in the router and again
       in the sender.
     - medium
     - An accepted start lowers ready, accepts and forwards flits for the
       sender's 8-cycle stop time, and begins the test only when the router
       is idle again.
     - ``bist``
     - passes on the RTL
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
     - passes on the RTL
   * - S5
     - A head without a trustworthy route has no outcome and no discard
       path: an ID beyond the table (100), an invalid entry, a table parity
       error, or a single-bit error that turns ID 4 into 5.
     - high
     - The whole packet is discarded and counted when the ID is out of
       range, the entry is invalid or fails parity, or the head's syndrome
       is nonzero. Discard credits wait in a pending counter, so that none
       merges with a read credit on the same wire.
     - ``errors``
     - passes on the RTL
   * - S6
     - Asynchronous reset assertion changes signals that logic still running
       samples at arbitrary times, such as the core's reply to the AXI side
       and the link outputs, and no timing check covers that.
     - medium
     - Both resets are asserted and released through three-stage
       synchronizers, so the logic behind each reset changes only just after
       its own clock edge. The registers that drive the link and AXI4-Lite
       outputs take the reset through their data path, so a reset reaches
       those pins only through a clock edge and a timed path. The reset pins
       are asynchronous inputs, bounded to their synchronizers and named in
       the crossing check.
     - ``resets``, sign-off timing (recovery and removal, and the data paths
       into the output registers), the sign-off crossing check, and the flat
       check's search through set and clear arcs to the outputs
     - ``resets`` passes on the RTL, including the outputs' reset values one
       edge after the logic. The crossing check passes with both
       synchronizers, and recovery and removal are met at both levels
       (sign-off P15, T17). With the timer's set and clear arcs on, no output
       but the scan outputs is reached through a clear (``make
       check-flat-timing``; run record *Repairs of lost tails and reset
       outputs*). Paths through a
       clear to the block's own registers, clock gates and SRAMs stay
       untimed: each is held in reset itself, or holds data that the reset
       discards, such as the buffers.
   * - M1
     - A downstream resets for a few cycles while a head is on the wire to
       it, and raises ready with its buffers empty before the head lands.
       The router reloads 128 credits, the head then fills a slot that the
       reload counted, and the VC can be overfilled. A core reset of the
       router shorter than the stop time does the same on its receive side.
     - high
     - Every receiver holds ready low for at least 8 cycles each time it
       lowers it. The router's input port counts the stop window from every
       fall of ready, and raises ready only once it has run out.
     - ``resets`` (a 2-cycle downstream reset while a flit is on ``tx3``,
       and a 2-cycle drop of an idle sender's alive)
     - passes on the RTL. The RTL before the fix raised ``rx2_ready`` after
       3 cycles low in the second case, which the bench reports.
   * - M2
     - Inputs 0 and 1 each receive a head on VC 0 to output 0, which has one
       downstream credit, and both descriptors reach their queues on the same
       edge. SA grants input 0, and with availability loaded from the
       ownership and credit registers alone, SA grants input 1 in the next
       cycle as well. Its head takes an output VC that input 0 owns, or with
       single-flit packets overflows the downstream VC.
     - high
     - The next requests are computed from the output VC state after each
       commit. The model checked the fix as availability masked with the
       grant register, and the RTL's form is not model-checked.
     - ``contention`` (heads from inputs 3 and 6 to output 4 VC 0 meeting
       in consecutive cycles, once with one credit left)
     - passes on the RTL
   * - M3
     - Input 0's upstream sends a head to output 5 on VC 0, then resets in
       mid-packet and stays down. The router closes the open packet when
       ``rx0_alive`` falls, but output VC 5 (VC 0) stays owned by input 0,
       because only a new head on that input VC frees it, and packets from
       every other input to that output VC wait.
     - medium
     - Each partition flags every input VC that holds no flit and forwards
       no packet (``desc<l>_drained``), and the top frees every output VC
       that such an input VC still owns at the next edge and counts it in
       ORPHAN_COUNT. A falling ``alive`` ends the open packet, and every
       flit of it that reached the router leaves first.
     - ``dead_upstream``
     - passes on the RTL. The RTL before the fix kept output 5 VC 0 taken
       after input 0 drained, and the bench reports it.

The first review also put the two-port power estimate at 35 to 38% of full
load against the limit of 40%. That is not a fault, but the margin is small.
On the routed layouts it measures 29.0%, and idle 4.8% (:doc:`checks`).
The review worked through these cases without finding a fault: the 4-entry
queue against its 3-cycle round trip, the SRAM read into the XO register, SRAM
input setup, the root clock-gate enables, the link port budgets, pin pitches on
both edges, the vertical tracks of the central region, scan chain lengths, the
cell estimate per partition, a transient mismatch, an abort on a tail grant,
and the release of both levels from one reset synchronizer.

Three outlines of the top within the specification's 9.0 mm2 were tried at
global route and failed there (run record *Top outline against 9.0 mm2*), so
none was given to a reviewer. The fourth, with the north pins of each
partition grouped at one end, pairs 0 and 2 mirrored, the loop fence on the
partitions' free edges and a feed-through channel in each partition, went to
the third review with its own versions of the specification's sections
*Floorplan of the partition*, *Floorplan of the top*, *Power grid*, *Clocks*
and *Interface budgets*, which are kept with its scripts in commit
``d21cbd0``. It routed at 8.99 mm2 but missed setup by 0.151 ns at best, so
it was not adopted either, and the statuses below are those of its trial (attempt 4
of the run record). The layout kept has the floorplan of the specification
(*Floorplan of the top*) and misses the 9.0 mm2 at 10.02 mm2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by, status
   * - F1
     - The crossbar strips are too small: a strip of 450 x 64.26 um holds
       8,923 um2 at 54% and a growth of 1.75, but an AND-OR mapping of two
       8:1 outputs of 68 bits and 64 select flops needs about 11,446 um2.
     - medium
     - None in the floorplan. Each strip is sized from the synthesized
       netlist's own cells of its pair (8,573 to 8,754 um2), which the
       estimate exceeds.
     - not measured: the clock tree stage opens the fences, and the attempt
       was not taken to sign-off
   * - F2
     - The partition's rows lose the feed-through channel (17 rows over
       618.72 um, 39,760 um2), so the cells fill about 53.2% of the rows
       against the 52% that sized the core, and the outline has no room for
       ten more rows.
     - medium
     - None. The core stays sized for 52% of its rectangle, and the
       utilization over the rows is reported as it is.
     - the partition's floorplan check reads 51.6% of its core after
       stitching, and its sign-off P10 53.5% with fill and ties; the rows
       alone were not measured
   * - F3
     - The top's 54% is not derived: the logic band's height follows from
       the die area and the fence, and its rows are filled to about 25 to
       42%.
     - medium
     - None. The 54% is a limit that the top's rows stay under; the die's
       outline and the loop's routing set the band. The specification says
       so.
     - ``make top-utilization`` on the attempt's routed layout: 34.4% of
       the placeable rows
   * - F4
     - With pairs 0 and 2 mirrored, the south edge carries ports 1, 0, 2, 3,
       5, 4, 6 and 7, and the pins of ports 0, 1, 4 and 5 in reverse order,
       so those link-layer blocks must match a reversed order.
     - medium
     - The link-pin order is the project's to write. The link-pin file gives
       each port's pins in order with their positions, and the integration
       notes say to place those link-layer blocks mirrored if all eight are
       one hard block.
     - not checked: the attempt was not taken to hand-off
   * - F5
     - The plan's 1,728 tracks across the middle overstate what is usable:
       the rails' via stacks to TopMetal1 every 33.6 um take a Metal3 and a
       Metal5 track and their neighbours at each row.
     - low
     - The specification quotes the global router's own result instead of a
       track count.
     - the attempt's global route: 1 track of overflow
   * - F6
     - The kit's platform tracks put Metal3 and Metal5 at 0.48 um and Metal4
       at 0.42 um, so only every seventh north pin would lie on a track.
     - low
     - None needed. Both levels make their own tracks at 0.48 um in x and
       0.42 um in y with offset 0 (*Routing tracks* of the flow), and every
       pin lies at a multiple of 0.48 um in either orientation.
     - the attempt's detailed routes of both levels, with no violation
   * - F7
     - The ``VDD`` taps cross the ``VSS`` bus strap above the ``VDD`` strap
       on TopMetal2, which the plan does not say is cut.
     - low
     - None needed. The grid stage cuts a gap in the ``VSS`` strap at each
       ``VDD`` tap; the specification now says so.
     - not checked: the attempt's top was not taken to sign-off

The third review also worked through these cases without finding a fault:
the north pins' count and pitch against the Metal4 rules, the mirrored pin
groups' positions, the TopMetal1 straps of a mirrored partition, the contents
of the feed-through channel on Metal2 to Metal5, the outline (8.99 mm2, 2.07
to 1), the clock trunk's reach, the grant and crossbar budgets, the transmit
wire of port 1, the IR split and the antenna exposure of wires over the
channel.

The top's mutant draw in sign-off (run T8) leaves four survivors, each
checked by hand on a copy of the RTL with the mutation applied. Three change
nothing at the pins or registers: the WRITE state's compare in the AXI4-Lite
slave inverted (``access_write`` is then set at every idle edge, and is right
whenever the register file reads it), a slice clock gate of pair 3 held open
(power only; the ``cg_override`` run already holds every gate open without a
change of function), and an input port's ``rd_valid`` left without reset (it
clears at the first edge of the core reset, while the grants are held). No
functional test can catch them; a check of the gates' idle activity would
catch the second, and a four-state check of internal valid registers at reset
release the third. The fourth, BIST write pins driven outside the test,
changes no result at the pins but breaks the SRAM wrapper's own assertion,
which ``make check-sram-enables`` runs: 304 assertion failures on the mutant,
none on the RTL. The sign-off bench is built without assertions, so the draw
of T8 still lists it. The bench's SRAM model now checks the datasheet's rule
around ``BIST_EN`` itself, which this mutant breaks on BIST entry, and the
draw of the whole run T9 catches it: three survivors, and all 20 control
mutants caught.

The partition's mutant draw leaves six survivors, each worked through on a
copy of the RTL with the mutation applied. Two are seen at the registers and
now caught by extended bench runs. Bit 13 of a port counter's next value
stuck at 0 wraps the counter at 0x2000, which ``errors`` now reaches with
one packet of 8,300 multi-bit bodies (the mutant reads 109 where 8,301 is
due). The previous value of ``alive`` read inverted ends a packet one edge
late after its upstream's ``alive`` falls, so the output VC is freed one edge
late; ``short_resets`` times that freeing to the exact edge (the mutant's
waiting flit leaves one edge after the one due). Four change nothing at the
pins or registers: ``count_drop_full`` inverted in the event term of a slice
clock gate and ``ready_sample`` stuck at 0 in another only hold the gates
open more often (power only), ``rb_rdata``
without reset differs only until the first reply, which the register file
takes only with ``rb_ack``, and ``state == RUN`` stuck at 1 in the BIST write
enable writes word 0 once on entry, the same word that the first March
element writes next, but breaks the datasheet's rule of no access one cycle
around a change of ``A_BIST_EN``. The SRAM wrapper asserts that rule, but the
sign-off bench is built without assertions. The bench's SRAM model now checks
the rule as well (``make check-sram-bist-enable``), and a full ``+test=bist``
run on a copy of the RTL with this mutation then fails, with the write on
entry flagged in all 16 macros. With the two runs extended the draw caught
28 of 30 and 18 of 20 mutants (formerly 16 of 20 of the control draw), and
with the model's check the draw of the whole run P12 catches 28 of 30 and 19
of 20: the survivors left are the two gate enables and ``rb_rdata``. The
draw of the whole run P16 (P15's layout, on the bench that times the
freeing edge exactly) leaves the two gate enables alone (29 of 30 and 19 of
20).

Status
------

The twelve runs that the testbench's own description (*Router testbench*)
lists pass on the RTL. The eleven runs other than ``dead_upstream`` also
passed, before the fix of case M3, on the synthesized and final netlists in
both levels' sign-off runs (P8 and T7). Those netlists lack ORPHAN_COUNT,
so every run of the present bench would fail on them, as it does on the RTL
before the fix. The layout figures in the table come from those sign-off runs
and from the project's own checks on the same layouts.
The power figures rest on the SRAM's typical Liberty and are estimates. A
case's status changes here when its test or run has passed.
