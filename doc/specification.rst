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
register map, is given on the :doc:`interface` page and is not repeated
here. The faults found in the design review and their fixes are listed on
the :doc:`design_review` page, and case numbers such as R1 or S2 refer to it.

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
     - descriptor queues, output VC ownership, downstream credit counters,
       grant compare, legality check, commit or abort, parity of the
       one-copy state
   * - top
     - ``rtr_crossbar``
     - 1
     - 8x8 crossbar of 68 bits with valid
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
     - three-stage synchronizers of ``rst_n`` and ``axi_rst_n``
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
     - as needed
     - wrapper of ``sg13g2_slgcp_1`` with its test enable on ``scan_mode``
   * - both
     - ``rtr_sync``
     - as needed
     - synchronizer flops

The number of destination-table entries is ``DEST_ENTRIES`` in the package
``rtr_pkg``. It is 64 until the first synthesis and may then be set between
32 and 128. Change it in the package and never through a parameter override,
because both levels and the testbench must see the same value. The planned
sizes are estimates of 16,000 cells per partition and 16,000 at the top,
which the first synthesis replaces with counts.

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
against the specification's limit of 8. The spare cycle is kept for one
pipeline register that timing may still need. If that register lies between SA
and XB, the crossbar select gets one more stage as well, because the select is
the grant delayed by two registers at the top and must stay aligned with the
data (case R8).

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

The allocation loop takes one cycle, from the registered requests
through both allocators, the grant compare and the commit or abort, to the
registered grants, priorities and state. It is the most critical logic of
the router and the first unit to be written.

Each allocator picks one VC per input by round robin and then one input per
output by round robin, and keeps its own priority registers. A request can win
only where its output VC is available, which means free or already owned by
the requesting input VC, and holding a credit. Availability is a registered
bit for each output VC and each input that may request it. It is written at
the end of each cycle from the committed outcome, the credits returned in that
cycle and a registered flag per credit counter that says whether the counter
holds at least two credits. No counter compare or ownership compare then lies
inside the loop (case R9).

``rtr_alloc_ctrl`` compares the two grant matrices. It also compares the two
priority states as they stand in their registers at the start of the cycle,
so that no next-state compare lies on the loop. Beside the compare, a
legality check tests the grants that would be committed: each grant has a
request, and there is at most one grant per input and one per output.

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

The commit is a final 2:1 selection between the two copies' outcomes. Its
select, which fans out to all state registers of the loop, is buffered as a
tree. The hierarchy and registers of ``u_alloc_a`` and ``u_alloc_b`` are kept
through synthesis, because synthesis would otherwise merge the two copies.
Equivalence checking then compares them register by register.

When a head reaches the front of its input VC's queue while that input VC
still owns an output VC, the old ownership is freed before the head is
granted. This ends a packet that lost its tail to an upstream reset or to an
upset of its type bits, which the code does not cover (case S2).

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

Each partition has 2 x 144 = 288 pins on its south edge and 401 on its north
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

``clk`` enters at the north edge and runs as a trunk along the top's logic
band to each partition's clock pin at the middle of its north edge and to
the top's own registers. The top's registers are balanced to the insertion
delay that the partition's timing views give, so the interface budgets below
hold with the clock arriving together at the registers of both levels.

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

The grant path is split 40% to the top and 60% to the partition because the
partition's side is the longer one (case R8). The top's side is the grant
register's clock-to-output and an estimated 1.9 mm of buffered wire from the
middle of the logic band to the farthest pair. In the partition the grant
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
estimates until the first placement.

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
timed like any other path.

Assertion is synchronized as well as release because of what keeps running
during a reset of one domain. An asynchronous clear would change signals that
the other clock domain or the link neighbours sample at arbitrary times, such
as the core's reply to the AXI4-Lite slave or ``tx<p>_valid``, and no timing
check covers such a change (case S6). Because assertion also passes through
the synchronizer, the clocks must run during reset, for at least 4 cycles of
``axi_clk`` while a reset is asserted. In ``scan_mode`` each synchronizer
output is replaced by its reset pin, so that shifting the synchronizer's own
flops cannot clear the logic behind it and the tester controls reset directly.

The outcome of each reset alone at the pins is on the :doc:`interface`
page.

Clock gating and power
----------------------

Each port has a slice of logic at both levels, and each slice is behind a root
clock gate. The top's root gates serve the input VCs' descriptor queues and
request registers of one port, and they open when ``busy<l>`` or ``wake<l>``
is high. Both signals come from registers at the partition's north pins and
cross the boundary early in the cycle, and the top's root gates sit beside
those pins. The pin registers, ``busy<l>`` and ``wake<l>`` stay outside the
root gates.

In the partition the root gate of a port covers both its input side and its
output side. Its enable takes the port's own activity, including the
registered receive valid, because the gate must be open at the RC edge of a
flit that arrives at an idle port. It also takes ``xout<l>_valid`` and a valid
flit in the output register, because the output side receives flits from any
input while its own input may be idle, and the valid bit must fall after the
last flit. Table writes and BIST open it too. At the top, the ownership and
credit state of an output is behind gates enabled by its own updates, for the
same reason. The other register banks are behind fine-grained gates made from
their register enables. ``cg_force`` and ``scan_mode`` open every gate.

At least 95% of the flops must be behind a gate. The flops outside any gate
are about 5 pin registers and 2 enable registers per port, the reset
synchronizers and the handshake flops, fewer than 100 in all. Against an
estimated 21,500 flops (about 5,000 per pair, mostly the 3,072 flops of the
slot stores, and 1,500 at the top), that puts more than 99% behind a gate.

Standard-cell power at idle must be at most 15% of full-load power, and with
two ports busy at most 40%. Full load is all eight ports busy with random
payload. At idle only the clock trunk up to the root gates, the ungated flops
and leakage remain. The two-port case was estimated at 35 to 38% of full load
in the design review, close to its limit, and it is therefore measured on the
first routed top.

Scan
----

Full scan uses ten chains, and no chain mixes clock domains.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - chain
     - ports
     - domain
     - length (estimate)
   * - pair k, first
     - ``scan_in[2k]``, ``scan_out[2k]``
     - ``clk``
     - about 2,500
   * - pair k, second
     - ``scan_in[2k+1]``, ``scan_out[2k+1]``
     - ``clk``
     - about 2,500
   * - top core
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk``
     - about 1,400
   * - top AXI4-Lite
     - ``scan_in[9]``, ``scan_out[9]``
     - ``axi_clk``
     - about 150

Flops are swapped for scan flops after the floorplan and stitched by location
after global placement. No chain ends on the first stage of a synchronizer,
where it would drive a scan output, because that stage must see a small load
to keep the time it has to settle. In the longest chain a shift takes about
2,500 x 40 ns = 100 us. The scan ports stand in the RTL with their outputs
tied low until the chains are stitched.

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
TopMetal1 straps, and its supply pins are the TopMetal1 straps. In the turned
macros the Metal4 supply stripes run east-west, parallel to Metal5. They are
joined from the TopMetal1 straps that cross them through stacked vias.
``VDDARRAY`` of each macro is tied to ``VDD``.

The top feeds each partition only at the north ends of its TopMetal1 straps.
Five ``VDD`` and five ``VSS`` taps on TopMetal2 at the north edge feed a wide
TopMetal2 bus over the logic band. From the bus, TopMetal1 straps cross the
routing band and continue each partition's straps at its north edge. All of a
partition's current therefore runs south in its own TopMetal1. The routing
band has no Metal5 straps, which leaves Metal5 to the crossbar, and its
repeater rows take their rails from the TopMetal1 straps. TopMetal2 carries
power only.

Static IR drop may be 2% at 1.25 times full-load power. Drop scales with
current, which makes this 2% / 1.25 = 1.6% at the workload's power. It is
split into 1.0% for the partition and 0.6% for the top. The two drops add,
because the partition's analysis starts at the north ends of its straps and
the top's ends there. The partition's analysis therefore places its sources at
those north ends and not along the whole pin, and its TopMetal1 is sized for
the run from north to south (case R4). The strap widths follow from the first
power figures and are not derived here.

Floorplan of the partition
--------------------------

The partition is a rectangle 1.6 high to 1 wide, and its core is sized for
52% utilization of cells and macros.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - item
     - value
     - derivation
   * - macros
     - 0.385 mm2
     - 4 x 96,267 um2, each 702.83 x 136.97 um
   * - cells (estimate)
     - 0.45 to 0.50 mm2
     - after scan and repair, with 0.12 to 0.16 mm2 of slot stores
   * - core area
     - 1.61 to 1.70 mm2
     - (0.385 + cells) / 0.52
   * - core
     - 1,020 x 1,644 um
     - 1.68 mm2, 52% at 0.49 mm2 of cells
   * - die
     - 1,040 x 1,664 um
     - core and 10 um on each side, 1.6 to 1
   * - macro column
     - 137 x 1,416 um
     - two turned macros and a 10 um gap
   * - central region
     - about 706 um wide
     - 1,020 - 2 x 137 - 2 x 20 um keep-out on the pin sides
   * - south strip
     - about 208 um high
     - 1,644 - 1,416 - 20 um north margin

The cell area is an estimate until the first synthesis, whose count
replaces it, and the core is then sized again from 52% (case R11).

The macros are turned 90 degrees into two columns. Port 0's column stands at
the west edge and port 1's at the east edge, each two macros high with the low
word south and the high word north, and the pin edges of all macros face the
central region. The columns start 20 um below the north edge. Because the
macros block Metal1 to Metal4, all vertical traffic runs in the central region
on every layer: ingress from the south pins up to the macros, the XO buses
north to the crossbar, and the output flits from the north down to the
transmit pins. The write registers, XO registers and slot stores sit against
the macros' pin edges, and the ingress checks and destination tables sit in
the south strip near the receive pins. This floorplan is a first proposal, and
the alternative with unturned macros, four high, is judged against it at
global route before it is fixed.

The 288 link pins lie along the south edge at about 3.5 um pitch, port 0's
to the west and port 1's to the east. The 401 north pins lie over the
central region at about 1.8 um pitch, with the crossbar buses in the middle
and the clock pin at the centre. Signals use Metal1 to Metal5.

Floorplan of the top
--------------------

The top is the four partitions in a row along its south edge, a pin strip
below them, and its own area above them in two bands.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - item
     - value
     - derivation
   * - partition die
     - 1,040 x 1,664 um
     - from the partition's floorplan
   * - width
     - about 4,240 um
     - 4 x 1,040 + 3 channels of 20 um + 2 x 10 um
   * - pin strip
     - 10 um
     - link pins on the die edge, partition pins just above
   * - routing band
     - 170 um
     - crossbar inputs and control buses on Metal3 and Metal5
   * - logic band (estimate)
     - 132 to 158 um
     - 0.30 to 0.36 mm2 of cells / 0.54 / 4,220 um
   * - height
     - about 2,000 um
     - 10 + 1,664 + 170 + logic band + 10 um
   * - aspect
     - about 2.1 to 1
     - 4,240 / 2,000

The channels between partitions are 20 um, within the specification's 25 um,
and hold no logic. The allocators and ``rtr_alloc_ctrl`` sit in the middle of
the logic band, the register file and the AXI4-Lite slave near the north pins,
and each output's slice of the crossbar above its own partition. The top's
cells are estimated at 16,000 cells of 19 to 22 um2 each, the partition's
average before its slot stores.

The routing band carries each crossbar input to all outputs. Because the
output slices are spread along the logic band, each pair's XO buses run the
full width of the band, and the middle of the band is crossed by 8 x 68 = 544
crossbar wires and the control and register buses, about 714 wires in all
(case R3). At the 0.42 um pitch of Metal3 and Metal5, 714 wires on two layers
need 714 / 2 x 0.42 = 150 um, and the 170 um band offers about 809 raw tracks.
A placement blockage in the band admits only repeaters. The logic band is
sized for 54% utilization of the top's own cells over the placeable area,
which is the die less the partitions, the channels, the pin strip and the
routing band.

The 1,152 link pins (8 ports x 144) lie on the south edge directly below their
partition's pins, and each link wire at the top is a short vertical stub. The
pitch is about 3.5 um. The AXI4-Lite, clock, reset and test pins and the ten
supply taps lie on the north edge. Signals use at most TopMetal1. The
project's utilization script measures the utilization of both levels.

Models
------

Flit order, credit flow and the abort-and-replay rule are model-checked in
two small models, one of the messages and one of the allocation pipeline.
The :doc:`models` page describes them, what they leave out, and what they
found.
