Specification
=============

frymburk-rtr is an eight-port crossbar router for the network chip of a
radiation-tolerant spacecraft. Every flit is a 64-bit SEC-DED codeword with a
2-bit type and a VC bit. The router checks the code at ingress and egress and
counts errors, but it never corrects or re-encodes a codeword. Each input port
buffers 128 flits per VC in two-port SRAMs, and two identical switch
allocators run in lockstep, so that an upset in either copy is caught before
its grants take effect. The router runs at 133 MHz (7.518 ns) on IHP SG13G2.

This page describes how the router is built. What you see at its pins and
registers, including the flit format, the link protocol, the resets and the
register map, is given on the :doc:`interface` page and is not repeated here.
The faults found in the design reviews and by the protocol models, and their
fixes, are listed on the :doc:`design_review` page, and case numbers such as
R1, S2 or M1 refer to it.

Levels and units
----------------

The top level ``frymburk_rtr`` holds four instances of the partition
``rtr_port_pair``, named ``u_pair0`` to ``u_pair3``. Pair k holds router ports
2k and 2k+1, which are its local ports l = 0 and 1. The partition is hardened
once and placed four times. It contains the link pins, the buffers and
everything else that belongs to one port. The top contains what the ports
share: the allocators, the crossbar, the register file and the BIST
controller.

.. list-table::
   :header-rows: 1
   :widths: 8 22 16 54

   * - level
     - unit
     - instances
     - function
   * - top
     - ``rtr_sw_alloc``
     - ``u_alloc_a``, ``u_alloc_b``
     - separable input-first switch allocator with its own round-robin
       priority state
   * - top
     - ``rtr_alloc_ctrl``
     - 1
     - descriptor queues, request registers of each allocator, output VC
       ownership, downstream credit counters, grant compare, legality check,
       commit or abort, parity of the one-copy state, root clock-gate
       enables of the top
   * - top
     - ``rtr_crossbar``
     - 1
     - 8x8 crossbar of 68 bits with valid, each output's select registered
       in four copies
   * - top
     - ``rtr_axil_slave``
     - 1
     - AXI4-Lite slave in the ``axi_clk`` domain
   * - top
     - ``rtr_csr``
     - 1
     - register file in the ``clk`` domain, register bus ``rb_*`` to the
       pairs
   * - top
     - ``rtr_bist_ctrl``
     - 1
     - BIST start rule, stop window and test sequence
   * - top
     - ``rtr_reset_sync``
     - 2
     - three-stage synchronizers of ``rst_n`` and ``axi_rst_n``, passing
       the pin straight through in scan mode
   * - pair
     - ``rtr_in_port``
     - 2
     - ingress check, packet state, route lookup, buffer pointers, slot
       store, descriptor senders, upstream credits and ready
   * - pair
     - ``rtr_dest_table``
     - 2
     - ``DEST_ENTRIES`` entries of valid bit, output port and parity
   * - pair
     - ``rtr_out_port``
     - 2
     - output register, egress check and counters, downstream credit
       capture, transmit alive
   * - pair
     - ``rtr_secded_check``
     - 4
     - syndrome and its class, at ingress and egress of each port
   * - pair
     - ``rtr_sram_2p_256x32``
     - 4
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``, with ``A_DLY`` and
       ``B_DLY`` tied high
   * - pair
     - ``rtr_bist_collar``
     - 1
     - drives the macros' BIST ports, compares read data, holds the fail
       flags
   * - pair
     - ``rtr_pair_regs``
     - 1
     - port registers and counters on the register bus
   * - both
     - ``rtr_clock_gate``
     - 3 per pair, 10 at the top
     - wrapper of ``sg13g2_slgcp_1`` with its test enable on ``scan_mode``,
       used for the root gates. Synthesis adds the fine-grained gates.

The number of destination-table entries is ``DEST_ENTRIES`` in the package
``rtr_pkg``, and it is 52. The statement of work planned 64 and accepted 32
to 128 after trial synthesis. The partition was synthesized at 32, 48, 52,
56, 64 and 128 entries, and 52 brings it nearest 16,000 cells (run record
*Destination-table size*). A head whose destination ID is 52 or more is
discarded as a route error. Change the size in the package and never through
a parameter override, because both levels and the testbench must see the
same value.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - cells
     - area
   * - partition
     - 16,011
     - 0.37 mm2 of standard cells and 0.385 mm2 of macros
   * - top's own logic
     - 19,233
     - 0.26 mm2 of standard cells, 0.29 mm2 with each flop counted as its
       scan twin

Both rows are from synthesis at the slow corner. The partition's is the
52-entry run of the run record *Destination-table size*, and the top's is the
synthesis in *Top timing at global route*. The scan-twin area is the
floorplan's sum in *Top floorplan against the 54% target*. The top is
synthesized with its setup aimed 2 ns short of the period, which costs cells
(see `Allocation loop`_), and it comes to about a fifth more than the
statement of work's estimate of 16,000 cells.

Pipeline
--------

A flit passes seven clock edges from the receive pins to the transmit pins.
Edge 1 is the edge that samples it at the receive pins.

.. list-table::
   :header-rows: 1
   :widths: 8 8 18 66

   * - edge
     - stage
     - level
     - work
   * - 1
     - IN
     - partition
     - link inputs registered at the pins
   * - 2
     - RC
     - partition
     - syndrome check and count, type and packet check, destination lookup
       with parity check, SRAM write on port A, slot store written,
       descriptor register loaded
   * - 3
     - DQ
     - top
     - descriptor enters the 4-entry queue of its input VC, whose front is
       the registered request
   * - 4
     - SA
     - top
     - both allocators, grant compare, commit or abort, grant register
   * - 5
     - RD
     - partition
     - SRAM read on port B, slot store read, credit pulse upstream
   * - 6
     - XO
     - partition
     - SRAM data registered beside the macro pins with type and VC
   * - 7
     - XB
     - top and partition
     - crossbar, flit registered in the output partition and driven on the
       transmit pins

A head flit that meets no contention is sampled at edge 1 and driven after
edge 7, and the receiver samples it at edge 8. That is 7 cycles of latency
against the specification's limit of 8, and the testbench's ``workload`` run
measures 7. The spare cycle is kept for one pipeline register that timing may
still need, and none has been added so far. If such a register lies between
SA and XB, the crossbar select gets one more stage as well, because the select
is the grant delayed by two registers at the top and must stay aligned with
the data (case R8).

RD and XO sit in the partition because the SRAM read takes most of a cycle.
At the slow corner the macro's rising-edge delay from ``B_CLK`` to
``B_DOUT`` is 5.25 to 5.57 ns over its whole table and 5.28 to 5.46 ns at a
10 fF load. The XO register is a scan flop with a setup time of about
0.32 ns, and the setup uncertainty is 0.25 ns, which leaves
7.518 - 0.25 - 0.32 - 5.46 = 1.49 ns (1.38 ns at the table's worst entry) for
the wire from the macro pins and the clock skew between macro and register.
Nothing else may be placed on that path, and the XO register is placed at
the macro pins.

Buffers
-------

Each input port stores its flits in two macros, the low word (``code[31:0]``)
and the high word (``code[63:32]``). The macro address is the VC bit followed
by the 7-bit slot index, which gives each VC 128 words. The SRAM words hold
the codeword alone. Port A writes at RC and port B reads at RD. A write and a
read can only have equal addresses when the VC is empty or full, and then one
of the two accesses does not happen. The macros therefore never see a write
and a read of one word in the same cycle. An assertion in ``rtr_in_port``
checks this. ``MEN``, ``WEN`` and ``REN`` are asserted only in cycles that
access the macro.

Write and read pointers are 7 bits per VC with one more bit for full and
empty, and each carries a parity bit that is predicted from the update and
not recomputed from the new value. For an increment, the predicted parity
is the old parity inverted when the number of trailing ones of the old value
is even. The pointers are checked in every cycle, and a failure counts in
POINTER_PARITY.

Slot store and descriptor senders
---------------------------------

A descriptor tells the top which output port and VC a flit needs and whether
it opens or closes a packet. The top holds only 4 descriptors per input VC,
so a flit whose descriptor cannot be sent yet must keep its route somewhere
else. The SRAM cannot hold it, because its words hold only the codeword.
Without that storage the route of each packet behind a blocked one would be
lost, for example when input 2 sends a long packet to output 5 while input 0
holds that output, followed by single-flit packets to outputs 1, 3 and 6
(case R1).

Each input port therefore keeps a slot store in flops beside its macros. For
each of the 256 slots it holds the 2 type bits, the 3-bit output port of the
slot's packet and a parity bit. The output port of a head comes from the
destination table, and bodies and tails copy it from their packet's head.
Because the head and tail bits of a descriptor are the two type bits, the
descriptor's parity is the stored parity with the VC bit added and is not
recomputed. An upset in the slot store therefore shows up as a parity failure
of the descriptor queue at the top.

Each VC has a descriptor sender with its own pointer, which walks from the
oldest slot whose descriptor has not been sent towards the write pointer. It
sends one descriptor per cycle while it holds queue credit. The two senders of
a port share the ``desc<l>`` register and take turns when both are ready. A
flit that arrives at a VC with no unsent slots and with queue credit goes
straight into the descriptor register at RC. The slot store then adds no
latency to a head that meets no contention.

The queue at the top returns one credit (``dq<l>_credit``) for each entry
that it pops, and the partition starts with 4 credits per VC. The round trip
from a pop to the next descriptor in the freed entry is 3 cycles:

#. the entry is popped at edge t and the credit pulse leaves the top's
   register,
#. the partition registers the credit at edge t+1 and loads the next
   descriptor at edge t+2,
#. the queue takes it at edge t+3, and the allocators can grant it at
   edge t+4.

Each entry can therefore serve one grant every 4 cycles, and 4 entries
sustain one grant per cycle on each input. A depth of 4 is the smallest
that lets back-to-back packets leave without a bubble.

Discarded flits (see the ingress table on the :doc:`interface` page) are
never written to the SRAM. Their credits go into a pending counter per VC and
are returned in cycles in which no read credit uses the same ``credit[v]``
wire, so that two credits never merge into one pulse (case S5).

Allocation loop
---------------

The allocation loop takes one cycle, from the registered requests through both
allocators, the grant compare and the commit or abort, to the registered
grants, priorities and state. It is the most critical logic of the router.

Each input VC's request is registered three times, once for
``rtr_alloc_ctrl`` and once for each allocator together with the request's
output port, so that no request bit drives both copies. A request register is
set only where the front of the input VC's queue can be granted in the next
cycle. A head needs a free output VC, and a body or tail needs the output VC
that its own input VC owns. Both need a downstream credit and an output whose
``dcredit<l>_stop`` is low.

Each allocator picks one VC per input by round robin and then one input per
output by round robin, and keeps its own priority registers. Each output
pointer is also held decoded, as one bit per input that is set when the input
lies below the pointer, so that the output arbiter compares the inputs in pairs
with no decoder inside the loop.

``rtr_alloc_ctrl`` compares the two grant matrices one output column at a
time, together with each input's granted VC. It also compares the two
priority states as they stand in their registers at the start of the cycle,
so that no next-state compare lies on the loop. Beside the compare, a
legality check tests the grants of the copy that would be committed, one row
and one column at a time. Each grant must have a request for that output on
the granted VC, and there may be at most one grant per input and one per
output.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - outcome
     - action
   * - commit (grants and priorities agree, grants legal)
     - grants registered, queue fronts popped and ``dq<l>_credit`` pulsed,
       output VC taken by a head and freed by a tail, credit counters
       decremented, each copy advances its own priority
   * - abort (grants or priorities differ)
     - no grant, the requests stay and are replayed in the next cycle, both
       copies reload their priorities with the reset value, ABORT_COUNT
       counts
   * - illegal commit
     - aborted in the same way, ILLEGAL_COUNT counts

The priority reload matters because a flipped priority bit in one copy would
otherwise make the copies disagree in all later cycles. Sixteen cycles in a
row aborted by the compare set the sticky lockstep fault (STATUS[0]). You can
then select degraded mode in CTRL, which commits allocator A alone or
allocator B alone and ignores the compare. The legality check stays active in
all modes and catches a stuck fault in the committed copy before it misroutes
a flit or pops an empty queue (case R6). FAULT_INJECT lets the testbench reach
each abort path.

Every state register of the loop has its next value computed twice, once for
an abort and once for a commit, and the commit signal picks one of the two at
the end of the cycle. The next requests are computed in the same way, from the
next front of each queue against the state of the output VCs after this
cycle's outcome, including the credits that arrive in the cycle. A request
registered at the start of a cycle therefore already includes the commit of
the cycle before. The allocation pipeline model showed that an availability
loaded from the ownership and credit registers alone misses that commit, so
that two heads granted in consecutive cycles could take one output VC or
spend one credit twice (case M2).

The grant register of each output reaches the crossbar select through two
more registers at the top. The last of them sits in ``rtr_crossbar`` and is
held in four copies per output, each driving 17 of the 68 bits, because one
register driving all 68 AND-OR gates was too slow at global route
(run record *Allocation loop at the top*).

The hierarchy and registers of ``u_alloc_a`` and ``u_alloc_b`` are kept
through synthesis, because synthesis would otherwise merge the two copies,
and equivalence checking can then compare them register by register. The top
is synthesized with its setup aimed 2 ns short of the period, because
synthesis otherwise spends all spare time on area and the routed loop needs
that time back. At placement the loop is fenced at the centre of the logic
band (see `Floorplan of the top`_). With ideal clocks at the slow corner the
top met timing at placement with +0.367 ns and at global route, after the
route step's repair, with +0.179 ns (run record *Top timing at global route*).
These figures use the partition's timing views, so they are estimates until
the clock tree is built and the hierarchy is timed flat.

When a head is at the front of its input VC's queue while that input VC
still owns an output VC, the old ownership is freed on that edge, whether the
cycle commits or aborts. This ends a packet that lost its tail to an upstream
reset or to an upset of its type bits, which the code does not cover (case
S2).

A packet can also end without its tail and without a later head: its upstream
resets, a memory BIST start stops its sender, or the head that ends it is
discarded. Each partition therefore drives ``desc<l>_drained[v]``, registered
on the free-running clock, which is high while input VC ``v`` holds no flit in
its buffer and forwards no packet (none is open, or the open one is being
discarded). Every output VC that such an input VC still owns is freed at the
next edge, whether the cycle commits or aborts, and each such freeing adds 1
to ORPHAN_COUNT (case M3). A buffer slot is read only after its grant, so the
output VC is freed only once every flit of the packet that reached the router
has been granted, at the third edge after the last grant. A new head of that
input VC clears the signal one edge after it is buffered, still at least one
edge before the head can take an output VC, so the signal never frees the VC
of a live packet. The downstream router sees the packet end without a tail,
followed later by another packet's head on that VC, which it handles as in
case S2. The bench's ``dead_upstream``, ``short_resets``, ``discarded_head``
and ``bist_open_packet`` runs show the outcome.

Protection of one-copy state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ownership of the 16 output VCs, their 16 credit counters and the entries
of the 16 descriptor queues exist only once. Each carries a parity bit that
is predicted from the update, for example from the old parity and the
trailing zeros of a counter that is decremented. The stored values are
checked in every cycle. A failure sets STATUS[1] and counts in PARITY_COUNT.
Two rules stop one upset from growing into a lost or duplicated flit: a flit
that arrives at a full VC is dropped without a credit and counted in
DROP_FULL, and a credit pulse that would take a counter past 128 is ignored
and counted in CREDIT_EXCESS (case R5).

Partition interface
-------------------

``p`` = 2k + l is the router port of local port ``l`` in pair ``k``. The
link pins have the same meaning as the top's ``rx<p>_*`` and ``tx<p>_*`` on
the :doc:`interface` page. Every partition output is driven by a register,
and every input drives only registers, with one exception: ``grant<l>_*``
drives the read-pointer select and SRAM port B within the cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 8 54

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - north
     - core clock, root of the partition's tree
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset from the top's synchronizer, changes just after a
       ``clk`` edge and is timed as a synchronous input
   * - ``cg_force``
     - in
     - 1
     - north
     - registered at the top, opens every clock gate
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - north
     - scan shift enable, test mode
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2 each
     - north
     - two scan chains, outputs tied low in the RTL
   * - ``rx<l>_valid``, ``rx<l>_code[63:0]``, ``rx<l>_type[1:0]``,
       ``rx<l>_vc``, ``rx<l>_alive``
     - in
     - 69
     - south
     - link receive
   * - ``rx<l>_credit[1:0]``, ``rx<l>_ready``
     - out
     - 3
     - south
     - link receive
   * - ``tx<l>_valid``, ``tx<l>_code[63:0]``, ``tx<l>_type[1:0]``,
       ``tx<l>_vc``, ``tx<l>_alive``
     - out
     - 69
     - south
     - link transmit
   * - ``tx<l>_credit[1:0]``, ``tx<l>_ready``
     - in
     - 3
     - south
     - link transmit
   * - ``desc<l>_valid``, ``desc<l>_vc``, ``desc<l>_port[2:0]``,
       ``desc<l>_head``, ``desc<l>_tail``, ``desc<l>_parity``
     - out
     - 8
     - north
     - descriptor, loaded at edge 2 and taken into the queue at edge 3.
       ``head`` marks a head or single-flit packet and ``tail`` a tail or
       single-flit packet. The parity is even over VC, port, head and tail.
   * - ``dq<l>_credit[1:0]``
     - in
     - 2
     - north
     - one pulse per entry popped from the queue of VC ``v``
   * - ``grant<l>_valid``, ``grant<l>_vc``
     - in
     - 2
     - north
     - grant from the top's register (edge 4), drives the read-pointer
       select and SRAM port B, read latched at edge 5
   * - ``xin<l>_valid``, ``xin<l>_code[63:0]``, ``xin<l>_type[1:0]``,
       ``xin<l>_vc``
     - out
     - 68
     - north
     - XO register to the crossbar (edge 6)
   * - ``xout<l>_valid``, ``xout<l>_code[63:0]``, ``xout<l>_type[1:0]``,
       ``xout<l>_vc``
     - in
     - 68
     - north
     - crossbar output for port ``p``, registered at edge 7 and driven on
       ``tx<l>_*``
   * - ``dcredit<l>[1:0]``
     - out
     - 2
     - north
     - ``tx<l>_credit`` pulses, passed on only while the sampled
       ``tx<l>_ready`` is high and not in the cycle of its rise
   * - ``dcredit<l>_reload``
     - out
     - 1
     - north
     - pulse when the sampled ``tx<l>_ready`` rises while ``tx<l>_alive`` is
       high: both VC counts become 128
   * - ``dcredit<l>_stop``
     - out
     - 1
     - north
     - the sampled ``tx<l>_ready`` or ``tx<l>_alive`` is low, and the top
       grants nothing to output ``p``
   * - ``busy<l>``
     - out
     - 1
     - north
     - the port holds a flit, owes a credit or has a descriptor pending
   * - ``desc<l>_drained[1:0]``
     - out
     - 2
     - north
     - input VC ``v`` holds no flit and forwards no packet. The top frees
       the output VC that the VC still owns.
   * - ``wake<l>``
     - out
     - 1
     - north
     - a flit, a credit, or a change of ready or alive was sampled at the
       port's pins in this cycle
   * - ``rb_req``, ``rb_write``, ``rb_addr[10:2]``, ``rb_wdata[31:0]``
     - in
     - 43
     - north
     - register access to this pair. ``rb_addr[10]`` selects the local port
       and ``rb_addr[9:2]`` is the word offset in the port's block.
   * - ``rb_ack``, ``rb_err``, ``rb_rdata[31:0]``
     - out
     - 34
     - north
     - reply 1 to 3 cycles after ``rb_req``. ``rb_err`` marks an unmapped
       offset or a table entry at or above ``DEST_ENTRIES``.
   * - ``bist_hold``
     - in
     - 1
     - north
     - lower ``rx<l>_ready`` on both ports
   * - ``bist_start``
     - in
     - 1
     - north
     - pulse: run the test on the four macros, sent only when the pair is
       idle
   * - ``bist_busy``, ``bist_fail[3:0]``
     - out
     - 5
     - north
     - test running, and one fail flag per macro (bit 2l + w, w = 1 for the
       high word), cleared by ``bist_start``

Each partition has 2 x 144 = 288 pins on its south edge and 405 on its north
edge. The pair does not know its own index, because the top decodes the
pair from the AXI address and pulses only that pair's ``rb_req``. The
CREDIT_EXCESS counters of the ports live at the top, which holds the credit
counters and answers that offset itself.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - clock
     - mode
     - period
     - source
   * - ``clk``
     - func
     - 7.518 ns (133 MHz)
     - port ``clk``
   * - ``axi_clk``
     - func
     - 15.036 ns (66.5 MHz)
     - port ``axi_clk``, generated clock of ``clk`` divided by 2, rising
       edges aligned
   * - both
     - shift
     - 40 ns (25 MHz)
     - the same ports, scan shift alone

The setup uncertainty is 250 ps and the hold uncertainty 50 ps, in both
modes. Setup is timed at the slow corner (1.08 V, 125 C) and hold at the
slow and the fast corners. Link ports have 3.0 ns of input and output delay
because the link-layer blocks abut the router, and the AXI4-Lite ports have
7.0 ns against the ``axi_clk`` period.

Because ``axi_clk`` is synchronous to ``clk``, every path between the two
domains is timed, and none is declared false or multicycle. The AXI4-Lite
slave passes each access to ``rtr_csr`` through a four-phase handshake of a
request level and an acknowledge level. A level handshake works whichever
``clk`` edge coincides with an ``axi_clk`` edge, and a reset of either side
leaves it in a known state. A path from ``clk`` to ``axi_clk`` has one ``clk``
period in the worst phase, and so does a path back.

``clk`` enters at the middle of the top's north edge, above the loop fence,
and runs as a trunk along the logic band to each partition's clock pin at the
middle of its north edge and to the top's own registers. The top's registers
are to be balanced to the insertion delay that the partition's timing views
give, so that the interface budgets below hold with the clock arriving
together at the registers of both levels. On the routed top the registers one
stage from the ports lie within 0.222 ns of each other at the slow corner
across both levels (flat timing, :doc:`checks`).

Interface budgets
~~~~~~~~~~~~~~~~~

A path that crosses the partition boundary is split into a share for each
level, as a fraction of the 7.518 ns period. The partition's constraints
apply its share at its pins, and the top checks the rest against the
partition's timing views. Flat timing across the hierarchy checks the whole
path.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - path
     - launching partition
     - top
     - capturing partition
   * - registered outputs (``desc``, ``dcredit``, ``busy``, ``wake``,
       ``rb_ack``, ``rb_err``, ``rb_rdata``, ``bist_busy``, ``bist_fail``)
     - 30% (2.255 ns)
     - 70% (5.263 ns)
     - 
   * - registered inputs (``dq_credit``, ``rb_req``, ``rb_write``,
       ``rb_addr``, ``rb_wdata``, ``bist_hold``, ``bist_start``,
       ``cg_force``)
     - 
     - 70% (5.263 ns)
     - 30% (2.255 ns)
   * - ``grant<l>_*`` and ``rst_n``
     - 
     - 40% (3.007 ns)
     - 60% (4.511 ns)
   * - crossbar, XO register to output register
     - 30% (2.255 ns)
     - 50% (3.759 ns)
     - 20% (1.504 ns)

The partition's constraints apply exactly these shares as delays outside the
partition, against the mean clock arrival at its registers:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - outside the partition
     - inside the partition
   * - link pins
     - 3.1 ns
     - the rest of the period
   * - ``grant<l>_*``, ``rst_n``
     - 40% (3.007 ns)
     - 60%
   * - ``xin<l>_*``
     - 70% (5.263 ns)
     - 30%
   * - ``xout<l>_*``
     - 80% (6.014 ns)
     - 20%
   * - every other port except ``clk``, the scan ports included
     - 70% (5.263 ns)
     - 30%

In shift mode every port gets 40% of the 40 ns period outside. The sign-off
configuration of the partition holds its constraints to at least these
delays.

The grant path is split 40% to the top and 60% to the partition because the
partition's side is the longer one (case R8). The top's side is the grant
register's clock-to-output and the buffered wire from the loop fence at the
centre of the logic band, through the routing band, to the pair's north pins.
From the floorplan that wire is about 1.4 to 2.1 mm long to pairs 0 and 3,
which is an estimate until the top is routed. In the partition the grant
travels about 1.1 mm from the north pin down the central region to the address
pins of the low-word macro, through the read-pointer select and a fanout to
two macros. The macro's setup at the slow corner is negative on ``B_ADDR``,
but up to 0.97 ns on ``B_MEN``, ``B_REN`` and ``B_WEN``, and that setup is
part of the partition's share. ``rst_n`` takes the same split because it feeds
the partition's reset tree.

The crossbar path crosses three levels in one cycle. Its first share covers
the XO registers, which are spread along 1.4 mm of macro edge, and the wire
to the north pins (estimated at 0.91 to 1.05 ns in case R10, against
2.255 ns). The top's share covers the climb into the routing band, a
horizontal run of up to about 3.5 mm from the westmost pair to the eastmost
output, the 8:1 selection and the drop to the output partition. The last
share covers the wire from the north pin to the output register, which is
placed near the north edge, and its setup. These wire and gate delays are
estimates. At the top's global route two crossbar paths into pair 2 failed
before the route step's repair and none after it (run record *Top timing at
global route*). On the routed layouts these paths meet setup flat, with the
whole router at +0.520 ns at the slow corner (:doc:`checks`).

At the link pins the partition uses 3.1 ns of input and output delay, which
is the top's 3.0 ns and 0.1 ns for the short vertical stub through the pin
strip. The output register of a port is near the north edge and drives the
transmit pins about 1.6 mm away, which leaves 7.518 - 3.1 - 0.25 = 4.17 ns
for its clock-to-output and that wire.

Hold into the macros is large. The slow-corner table gives up to 1.38 ns on
``B_ADDR`` and the fast-corner table up to 0.64 ns. The flow therefore repairs
hold at the macro pins with a margin.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` resets the AXI4-Lite slave. Each
pin drives the data input of a three-stage synchronizer in ``rtr_reset_sync``.
Assertion and release both take effect 3 cycles of the domain's clock after
the pin changes, just after a clock edge. The core synchronizer's output feeds
the top's logic and, through a buffer tree, the ``rst_n`` pins of all four
pairs. The flops behind it may use their asynchronous clear, because the clear
now changes only just after a clock edge, and its recovery and removal are
timed like any other path. The registers that drive the link outputs
(``rx<p>_ready``, ``rx<p>_credit``, ``tx<p>_valid``, ``tx<p>_type``,
``tx<p>_vc``, ``tx<p>_alive``) and the AXI4-Lite outputs have no clear. They
take the reset through their data path at the next edge, so a reset reaches
those pins only through a clock edge and a path that the setup and hold checks
time. The timer leaves a clear's arc out of its search, and a path from the
synchronizer through the reset tree and a clear to a link pin would miss the
link budget by up to 4.1 ns at the slow corner (flat timing on the layouts of
the RTL before this change). ``rx<p>_ready`` and ``rx<p>_credit`` run on the
free-running clock, so that a closed slice gate cannot keep them from the
reset, and the AXI4-Lite slave's gate opens while its reset is asserted.

At the top's pins both resets are asynchronous, with no input delay and a
bound of 1.5 ns from the pin to its synchronizer's first stage, and the
sign-off crossing check examines both synchronizers. At a pair's pins
``rst_n`` is a synchronous input with the grant's 40% share (see `Interface
budgets`_), because the top's synchronizer drives it.

Assertion is synchronized as well as release because of what keeps running
during a reset of one domain. An asynchronous clear would change signals that
the other clock domain or the link neighbours sample at arbitrary times, such
as the core's reply to the AXI4-Lite slave or ``tx<p>_valid``, and no timing
check covers such a change (case S6). Because assertion also passes through
the synchronizer, the clocks must run during reset, for at least 4 cycles of
``axi_clk`` while a reset is asserted. In ``scan_mode`` each synchronizer
output is replaced by its reset pin, so that shifting the synchronizer's own
flops cannot clear the logic behind it and the tester controls reset directly.
The synchronizer stages have no clear of their own, so in simulation the
synchronized reset stays unknown until three edges of its clock have passed
with the pin low.

The outcome of each reset alone at the pins is on the :doc:`interface`
page.

Ready and the stop time
-----------------------

Every receiver must hold ``ready`` low for at least 8 cycles each time it
lowers it. A flit that the sender launched before it saw ``ready`` fall then
lands before the sender reloads its credits, and the reload never counts a
slot that such a flit fills (case M1). The router's receive side lowers
``rx<p>_ready`` for three reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reason
     - how long ``rx<p>_ready`` stays low
   * - core reset
     - the whole reset, at least 8 cycles of ``clk``, because the shortest
       reset lasts 4 cycles of ``axi_clk``
   * - BIST start
     - 12 cycles, then until the router is idle, then the whole test
   * - ``rx<p>_alive`` low
     - until the sampled ``rx<p>_alive`` is high again, the port is empty
       and the stop window of 8 cycles has run out

The input port counts the stop window from the fall of ``ready`` in every
case, and ``ready`` rises only once the count has run out. The bench's
``resets`` run drops an idle sender's ``alive`` for 2 cycles to show it.

Clock gating and power
----------------------

Each port has a slice of logic at both levels, and each slice is behind a root
clock gate. The top has one root gate per router port. It clocks the port's
descriptor queues, request registers, grant and queue credit registers, the
ownership and credit state of the port's output VCs, and the crossbar select
registers of its output. It opens when ``busy<l>`` or ``wake<l>`` is high or
when the port's own state at the top is active, for example a queued
descriptor, a request aimed at the output or a select in flight. Every term of
the enable comes from a register. ``busy<l>`` and ``wake<l>`` come from
registers at the partition's north pins and cross the boundary early in the
cycle. The pin registers, ``busy<l>``, ``wake<l>`` and ``desc<l>_drained`` stay
outside the root gates.

Two more root gates at the top clock the register file from ``clk`` and the
AXI4-Lite slave from ``axi_clk``. The register file's gate opens for an access
from the slave, while a one-shot fault injection or a BIST start is pending,
and for every event that a counter or a sticky status bit takes. The slave's
gate opens while an access is in progress and while ``s_axi_awvalid`` or
``s_axi_arvalid`` is high. Both units have gates of their own because
synthesis left their register sets ungated, each set being small or its
enable arriving late. ``cg_force`` reaches the slave's gate from the ``clk``
domain on a timed path, because the two clocks are synchronous.

In the partition the root gate of a port covers both its input side and its
output side. Its enable takes the port's own activity, including the
registered receive valid, because the gate must be open at the RC edge of a
flit that arrives at an idle port. It also takes ``xout<l>_valid`` and a valid
flit in the output register, because the output side receives flits from any
input while its own input may be idle, and the valid bit must fall after the
last flit. Table writes and BIST open it too. A third root gate in each pair
clocks the port registers and the BIST collar. The other register banks,
including both allocators, are behind fine-grained gates that synthesis makes
from their register enables. ``cg_force`` and ``scan_mode`` open every gate.

At least 95% of the flops must be behind a gate. The netlist checks count the
flops of the synthesized netlists whose clock comes from a gate:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - netlist
     - flops behind a gate
     - share
   * - partition
     - 4,637 of 4,669
     - 99.31%
   * - top's own logic
     - 1,919 of 1,947
     - 98.56%
   * - whole router
     - 20,467 of 20,623
     - 99.24%

Both the router and the top's own logic meet the target (``make
check-netlists`` on the layouts of P15 and T17). The top's 28 ungated flops
are the allocators' VC pointers, BIST control, the six synchronizer stages
and one parity flag. A partition's 32 are mostly the pin registers, which
run on the free-running clock: ``rx<l>_ready``, ``rx<l>_credit``,
``desc<l>_drained`` and the link output registers among them.

Standard-cell power at idle must be at most 15% of full-load power, and with
two ports busy at most 40%. Full load is all eight ports busy with random
payload. At idle only the clock trunk up to the root gates, the ungated flops
and leakage remain. The two-port case was estimated at 35 to 38% of full load
in the design review, close to its limit. On the routed layouts two ports
take 29.0% and idle 4.8% of full load (estimates, :doc:`checks`).

Scan
----

Full scan uses ten chains, and no chain mixes clock domains.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - chain
     - ports
     - domain
     - length
   * - pair k, first
     - ``scan_in[2k]``, ``scan_out[2k]``
     - ``clk``
     - 2,332
   * - pair k, second
     - ``scan_in[2k+1]``, ``scan_out[2k+1]``
     - ``clk``
     - 2,333
   * - top core
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk``
     - 1,860
   * - top AXI4-Lite
     - ``scan_in[9]``, ``scan_out[9]``
     - ``axi_clk``
     - 95

Flops are swapped for scan flops after the floorplan and stitched by location
after global placement. No chain ends on the first stage of a synchronizer,
where it would drive a scan output, because that stage must see a small load
to keep the time it has to settle. The lengths above are those traced and
shifted by the scan check on the stitched partition and the placed top (see
the :doc:`checks` page), against a limit of 2,500 per chain. In the longest
chain a shift takes 2,332 x 40 ns = 93 us. The scan ports stand in the RTL
with their outputs tied low until the chains are stitched.

Memory BIST
-----------

``rtr_bist_ctrl`` runs a March C- test on all 16 macros in parallel through
their BIST ports, with writes on port A and reads on port B.
``rtr_bist_collar`` in each pair generates addresses and data for its four
macros, compares the read data and holds one fail flag per macro.

A write of 1 to BIST_CTRL is accepted only when STATUS[5] (idle) is set, and
refused with SLVERR otherwise (case R7). An accepted start raises
``bist_hold`` to all pairs, which lowers all ``rx<p>_ready``. The ports accept
and forward the flits that arrive in the next 8 cycles, which is the sender's
stop time, because a sender that registers ``ready`` again cannot stop earlier
(case S3). When the router is idle again, ``bist_start`` starts the test.
March C- makes ten accesses to each of the 256 words, and the test takes about
2,560 cycles of ``clk``. At its end all buffer pointers and sender pointers
are reset, the buffers count as empty, STATUS[3] rises and BIST_RESULT holds
the fail flags. Each link then goes through the ready sequence again.

Power grid
----------

The partition's grid has Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps, and its supply pins are the TopMetal1 straps. The rails are
tied to TopMetal1 only, through via stacks two columns wide, because a tie
from each rail to the parallel Metal5 straps would become a via wall that no
Metal2 or Metal4 route can cross. In the turned macros the Metal4 supply
stripes run east-west, parallel to Metal5. They are joined from the TopMetal1
straps that cross them through stacked vias. ``VDDARRAY`` of each macro is
tied to ``VDD``.

The top feeds each partition only at the north ends of its TopMetal1 straps.
TopMetal2 carries power only and runs east-west in 10 um straps, 5 um apart.
The rows of the pin strip below the partitions take their supply from the
partitions' south ends, so their small current runs through the partitions'
straps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - shape
     - placement
   * - inside pair
     - one ``VDD`` and ``VSS`` pair across all four partitions, ending 5 um
       below their north edge, and the only TopMetal2 over them. It is joined
       to the partitions' TopMetal1 pins and to nothing else inside them.
   * - band pairs
     - nine pairs over the routing and logic bands, at a pitch of 60.57 um,
       the first 5 um above the partitions' north edge
   * - feeds
     - 10 um TopMetal2 stubs, eight of each net over every partition, that
       join the inside pair to the band's first pair through gaps in the
       strap that each crosses
   * - south inside pair
     - one pair across all four partitions, 5 um above their south edge,
       joined to their TopMetal1 pins
   * - strip pair
     - 4 um straps, 3 um apart, over the three rows of the pin strip
   * - strip feeds
     - 10 um stubs, eight of each net under every partition, that join the
       strip pair to the south inside pair
   * - supply bus
     - two 20 um straps, ``VDD`` below ``VSS``, whose top lies 10 um below
       the north die edge
   * - taps
     - five ``VDD`` and five ``VSS`` stubs, 15 um wide, from the north die
       edge to their own bus strap, alternating along the edge

Metal1 rails follow the top's own rows, and TopMetal1 straps, 5 um wide and
5 um apart, repeat every 33.6 um (70 sites) over the rows, a ground strap
first. The core grid joins Metal1 to TopMetal1 and TopMetal1 to TopMetal2.
All of a partition's current therefore enters at the inside pair and runs
south in its own TopMetal1. The routing band has no Metal5 straps, which
leaves Metal5 to the crossbar, and its repeater rows take their rails from the
TopMetal1 straps.

Both levels use the same TopMetal1 width, spacing and pitch, and the
partitions repeat every 1,075.2 um, exactly 32 pitches, so the top's straps
lie in line with the partitions' own. They stop one row short of the
partitions, because the rows next to the partitions are removed, and the
TopMetal2 feeds join the two. A first grid that relied on TopMetal1 straps in
the channels left the partitions cut off from the taps (run record *Top power
grid*).

Static IR drop may be 2% at 1.25 times full-load power. Drop scales with
current, which makes this 2% / 1.25 = 1.6% at the workload's power. It is
split into 0.6% for the partition and 1.0% for the top. The two drops add,
because the partition's analysis starts at the north ends of its straps and
the top's ends there. The partition's analysis therefore places its sources at
those north ends and not along the whole pin, and its TopMetal1 is sized for
the run from north to south (case R4). The strap widths follow from the first
power figures and are not derived here. The sign-off runs measure 0.143% in
the partition (P15) and 0.271% in the top (T17) at the workload's power of
104.6 mW, which averages the whole bench run. The full-load window alone
draws 257.0 mW (typical corner, ``make check-power-workloads`` on T17), and
scaled by current to 1.25 times that figure the two drops add to about
1.27%, within the 2%, with the top's share at about 0.83%. That is an
estimate that assumes the same spread of current over the die; no IR
analysis was run at that power. ``make check-current-density`` holds the
feeds, taps and straps to the kit's current limits.

Floorplan of the partition
--------------------------

The partition is a rectangle 1.6 high to 1 wide, and its core is sized for
52% utilization of cells and macros. The floorplan step counts every flop of
the synthesized netlist as its scan twin and multiplies the cell area by a
growth factor (``CORE_REPAIR_GROWTH`` in the flow settings) for the tie cells,
port buffers and high-fanout buffers that placement and repair add. The
figures below are those of the first full-size partition, with a growth of
1.10. The current partition has 0.520 mm2 of cells after scan and repair, a
core of 1,043 x 1,668 um and a die of 1,063.20 x 1,693.44 um.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - item
     - value
     - derivation
   * - macros
     - 0.385 mm2
     - 4 x 96,267 um2, each 702.83 x 136.97 um
   * - cells
     - 0.476 mm2
     - 0.433 mm2 synthesized, with scan twins, times 1.10
   * - core area
     - 1.656 mm2
     - (0.385 + 0.476) / 0.52
   * - core
     - 1,017.60 x 1,629.18 um
     - 1.6 to 1, rounded up to whole sites and rows
   * - die
     - 1,037.76 x 1,651.86 um
     - core and a margin of 10.08 um at the sides and 11.34 um at the top and
       bottom
   * - macro column
     - 136.97 x 1,410.66 um
     - two turned macros and a 5 um gap, centred in the core's height
   * - central region
     - 743.35 um wide
     - between the columns, of which about 723 um lie outside the 10 um
       halos
   * - south strip
     - 105.84 um high
     - from the core's south edge to the columns
   * - north strip
     - 112.68 um high
     - from the columns to the core's north edge

The floorplan step grows the core, and says so, if the macro columns do not
fit its height. The floorplan and scan check measures the utilization of every
stitched placement (case R11).

The macros are turned 90 degrees into two columns. Port 0's column stands at
the west edge (R90) and port 1's at the east edge (R270), each two macros high
with the low word south and the high word north, and the pin edges of all
macros face the central region. Because the macros block Metal1 to Metal4, all
vertical traffic runs in the central region on every layer: ingress from the
south pins up to the macros, the XO buses north to the crossbar, and the output
flits from the north down to the transmit pins. The XO registers are held
beside their macro pins through placement.

An unturned stack of all four macros in the middle of the core was compared
with the columns through global route on the same netlist (run record
*Partition macro layout at global route*). The stack lengthened every path
between the south pins, the macros and the north pins, because each port's
traffic had to pass the 703 um wide stack at its sides.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - columns
     - stack
   * - WNS after stitching, placement estimate
     - +0.478 ns
     - -0.123 ns
   * - global route wire length
     - 3,176,847 um
     - 3,525,711 um
   * - global route overflow
     - 34,230
     - 37,630

The columns were kept, with a 10 um halo, because a 20 um halo gained nothing
in overflow and lost timing. Both layouts overflowed at global route, mostly
where tie cells that each served many tied macro pins ran long nets along the
pin edges. The floorplan step therefore now gives every tied pin a tie cell of
its own, placed beside it.

The 288 link pins lie on Metal4 along the south edge at about 3.5 um pitch,
port 0's under the west half and port 1's under the east half. The 401 north
pins lie at about 2.5 um pitch, with port 0's 154 pins to the west, the 93
common pins in the middle and the clock pin at their centre, and port 1's 154
pins to the east. Signals use Metal1 to Metal5.

Floorplan of the top
--------------------

The top is the four partitions in a row along its south edge, a pin strip
below them, and its own area above them in two bands. The pin strip holds a
buffer for each link port. The routing band carries the crossbar and admits
only repeaters. The logic band holds the top's own cells, and its height is
set by the allocation loop, which must be fenced in a compact area to meet
timing. The figures below are those of the current partition views, 1,063.20
x 1,693.44 um.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - item
     - value
     - derivation
   * - partition die
     - 1,063.20 x 1,693.44 um
     - from the partition's floorplan
   * - channel
     - 12.00 um
     - up to the next whole TopMetal1 pitch of 33.6 um after a partition,
       1,075.20 - 1,063.20 um
   * - width
     - 4,308.96 um
     - 4 x 1,063.20 + 3 channels of 12.00 + 2 x 10.08 um
   * - pin strip
     - 18.90 um
     - a 3.78 um margin for the pins' wires, three rows of port buffers and
       one empty row below the partitions
   * - routing band
     - 170.1 um
     - crossbar inputs and control buses on Metal3 and Metal5
   * - loop fence
     - 1,086 x 435 um
     - 188,830 um2 of loop cells at a density of 0.40 and 2.5 to 1
   * - logic band
     - 434.7 um
     - the fence's height, above the 224.7 um that 54% over the whole width
       would need
   * - height
     - 2,324.70 um
     - 18.90 + 1,693.44 + 170.1 + 434.70 + 7.56 um north margin
   * - aspect
     - 1.85 to 1
     - 4,308.96 / 2,324.70

Only part of the logic band is used at its full height. The floorplan divides
it as follows. The fence's density is the highest at which the routed loop
stays within 54%: the loop grows 1.53 times from the synthesized cells (with
scan twins) to the routed layout after its ECO. The regions outside the fence
are sized for 54% at a growth of 1.75, because the logic of no single group
grows 1.70 times and the crossbar strips 2.0 to 2.3 times, through repair
buffers, diodes, clock and hold buffers and resized logic (run record *Top
outline against 9.0 mm2*).

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - region
     - size and place
     - contents
   * - loop fence
     - 1,086 x 435 um at the centre of the band
     - both allocators, ``rtr_alloc_ctrl`` and the logic that reaches only
       them
   * - free column
     - 1,637.3 um wide at the full band height, with the fence at its centre
     - the register file, the AXI4-Lite slave, BIST control and other logic
       of no single group (73,866 um2)
   * - crossbar strips
     - 26.5 um high over pairs 0 and 3, 109.6 and 113.4 um over the parts of
       pairs 1 and 2 outside the column
     - each pair's crossbar output registers and select logic (8,573 to
       8,754 um2 a pair)
   * - wings
     - the rows above the crossbar strips
     - hard placement blockages

The channels between partitions are 12.00 um, within the specification's
25 um, and hard blockages keep logic out of them. The placeable area is the
logic band's rows less the blocked wings, 825,527 um2, and the 48,635 um2 of
the pin strip's rows. The top's own cells fill 45.6% of the placeable rows
after placement and 51.7% on the routed layout of run T17, within the
specification's 54% (``make top-utilization`` on the placed and the final
database). Over the whole die less the partitions, channels and routing
band, which is how the requirements measure the 54%, they fill 22.3%,
because the wings are blocked.

A compact fence is needed because the loop's high-fanout nets must span it
within one cycle. Without a fence, the first placement spread the loop along a
band 82 um tall and nearly 3.9 mm wide and missed the period by 14 ns (run
record *Allocation loop at the top*). A band of the fence's height across the
whole width would have held the top's cells at 20%, and a flatter fence (5 to
1) lowered the die by about 120 um but left the routed loop 0.40 ns short
after repair. The wings above the crossbar strips are therefore empty apart
from the power grid and the wires to the north pins, which costs about 1.0
mm2 of die. The die is 10.02 mm2 against the specification's 9.0 mm2. Three
outlines within 9.0 mm2 (the fence through the routing band, a fence flat
enough for 54% over the whole band, and an upright fence in a column between
pairs 1 and 2) failed at global route, and the goal stays open (run record
*Top outline against 9.0 mm2*).

The routing band carries each crossbar input to all outputs. Because the
output slices are spread along the band, each pair's XO buses run the full
width of the band, and the middle of the band is crossed by 8 x 68 = 544
crossbar wires and the control and register buses, about 714 wires in all
(case R3). At the 0.42 um pitch of Metal3 and Metal5, 714 wires on two layers
need 714 / 2 x 0.42 = 150 um, and the 170 um band offers about 809 raw tracks.
A soft placement blockage in the band admits only repeaters. The top routes
without overflow and without router violations (run T7).

The 1,152 link pins (8 ports x 144) lie on the south edge directly below their
partition's pins, and each link wire runs up to its port buffer in the pin
strip and on to the partition's pin. The 146 signal pins of the north edge lie
in one group at 3.84 um pitch from x = 1,912.56 to 2,469.36 um, with ``clk``
at 2,154.48 um, the middle of the die, so that the clock trunk starts above
the loop fence. Each north port that the logic reads, but the clocks,
``scan_en`` and ``scan_mode``, has a buffer in the top row. ``scan_en`` and
``scan_mode`` each drive a ``sg13g2_buf_16`` beside their pin, which drives
their own buffer tree, because both are held constant in the timed modes
and repair leaves their slew alone. The ten supply taps lie along the north
edge (see `Power grid`_). Signals use at most TopMetal1.

Models
------

Flit order, credit flow and the abort-and-replay rule are model-checked in
two small models, one of the messages and one of the allocation pipeline.
The :doc:`models` page describes them, what they leave out, and the choices
that the RTL and the testbench follow.

The message model found that a receiver could raise ``ready`` before the
sender's stop time had run out, so that a flit still in flight landed in a
slot that the credit reload had already counted. Every receiver must now hold
``ready`` low for at least 8 cycles (see `Ready and the stop time`_, case M1).

The pipeline model found that an availability loaded from the ownership and
credit registers misses the commit of the cycle before. The RTL computes the
next requests from the state after each commit instead (see `Allocation
loop`_, case M2). The model checked the fix in another form, availability
masked with the grant register, and the RTL's form has not been model-checked.

An output VC held by a packet whose upstream died in mid-packet stayed owned
until that input VC sent a head again, and traffic from other inputs to that
VC waited until then (case M3). The top now frees such a VC once its input VC
holds no flit and forwards no packet, and counts it in ORPHAN_COUNT (see
`Allocation loop`_). The protocol models were not extended to this rule.
