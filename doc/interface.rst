Interface
=========

This page gives everything that is seen at the pins and registers of
``frymburk_rtr``, so that you can drive and check the router without reading
its RTL. The internal structure is in :doc:`specification`.

Conventions
-----------

Every port is sampled or driven on the rising edge of its own clock. Link
ports, the partition interface and the register bus belong to ``clk``, the
AXI4-Lite port to ``axi_clk``. Every output is driven from a register, and
every input is sampled by a register, unless a row says otherwise. "Edge n"
is the n-th rising edge of ``clk`` counted from the edge that samples a
flit at the receive pins (edge 1).

A parity bit is even parity: the protected bits and the parity bit XOR to 0.
Counters are 16 bits wide, saturate at 0xFFFF and are cleared by any AXI
write to their address.

Top ports
---------

``p`` is the router port, 0 to 7. Pair ``k`` holds ports ``2k`` and ``2k+1``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 133 MHz (7.518 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges aligned with
       ``clk`` rising edges
   * - ``axi_rst_n``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous at the pin
   * - ``rx<p>_valid``
     - in
     - 1
     - a flit is on ``rx<p>_code``, ``rx<p>_type`` and ``rx<p>_vc``
   * - ``rx<p>_code``
     - in
     - 64
     - SEC-DED codeword, payload in [55:0], check bits in [63:56]
   * - ``rx<p>_type``
     - in
     - 2
     - flit type
   * - ``rx<p>_vc``
     - in
     - 1
     - virtual channel
   * - ``rx<p>_alive``
     - in
     - 1
     - the upstream sender is out of reset (see `Ready, alive and credits`_)
   * - ``rx<p>_credit``
     - out
     - 2
     - one-cycle pulse on bit ``v`` for each freed buffer slot of VC ``v``
   * - ``rx<p>_ready``
     - out
     - 1
     - the router accepts flits on this port
   * - ``tx<p>_valid``
     - out
     - 1
     - a flit is on ``tx<p>_code``, ``tx<p>_type`` and ``tx<p>_vc``
   * - ``tx<p>_code``
     - out
     - 64
     - codeword, exactly as received
   * - ``tx<p>_type``
     - out
     - 2
     - flit type, as received
   * - ``tx<p>_vc``
     - out
     - 1
     - virtual channel, as received
   * - ``tx<p>_alive``
     - out
     - 1
     - the router's core is out of reset and has seen ``tx<p>_ready`` low
   * - ``tx<p>_credit``
     - in
     - 2
     - one-cycle pulse on bit ``v`` for each slot that the receiver frees
   * - ``tx<p>_ready``
     - in
     - 1
     - the receiver accepts flits
   * - ``s_axi_*``
     - 
     - 
     - AXI4-Lite slave, 16-bit byte address, 32-bit data (see `Register
       port`_)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode, opens every clock gate, 0 in functional operation
   * - ``scan_in``
     - in
     - 10
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - scan chain outputs, tied low in the RTL until the chains are stitched

Flits
-----

A flit is a (64,56) SEC-DED codeword with a 2-bit type and a VC bit. The
code is systematic: ``code[55:0]`` is the payload and ``code[63:56]`` holds
check bits 0 to 7. Payload bit ``i`` belongs to column ``h(i)``, the i-th
8-bit value of Hamming weight 3 in increasing order (``h(0)`` = 0x07,
``h(1)`` = 0x0B, ``h(2)`` = 0x0D, ``h(3)`` = 0x0E, ``h(4)`` = 0x13, up to
``h(55)`` = 0xE0). There are exactly 56 such values. Check bit ``j`` is the XOR of
every payload bit ``i`` whose column has bit ``j`` set.

The syndrome is the received check bits XOR the check bits computed from the
received payload. It is classified as follows.

.. list-table::
   :header-rows: 1

   * - syndrome
     - class
   * - zero
     - clean
   * - weight 1 or 3
     - single-bit error
   * - any other
     - multi-bit error

The router never corrects or re-encodes a codeword.

.. list-table::
   :header-rows: 1

   * - type
     - meaning
   * - 01
     - head
   * - 00
     - body
   * - 10
     - tail
   * - 11
     - single-flit packet (head and tail)

The destination ID of a head or single-flit packet is ``code[6:0]``. The
input port looks it up in its own destination table to find the output
port. A flit leaves on the same VC that it arrived on.

Packets
-------

For each input VC the router keeps an open-packet state. A head opens a
packet, a tail closes it and a single-flit packet leaves it closed. Flits of
one input VC leave in the order in which they arrived. An output VC is owned
by one input VC from the head of a packet to its tail, so packets are never
interleaved on an output VC. Different output VCs and different outputs are
independent.

The ingress stage handles each arriving flit as follows, in this order. A
dropped flit changes no packet state and returns no credit.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - case
     - outcome
     - counter
   * - the core is in reset (including the release delay)
     - ignored
     - none
   * - ``rx<p>_ready`` has been low for more than 8 cycles
     - dropped
     - DROP_NOT_READY
   * - the flit's VC holds 128 flits
     - dropped
     - DROP_FULL
   * - nonzero syndrome
     - counted, then handled by the rows below
     - RX_SINGLE or RX_DOUBLE
   * - body or tail with no open packet
     - discarded, credit returned
     - TYPE_ERROR
   * - head or single-flit packet while a packet is open, including one
       that is being discarded
     - the open packet is closed, the new head is handled as usual
     - TYPE_ERROR
   * - head or single-flit packet with ID >= ``DEST_ENTRIES``, an invalid
       entry, an entry whose parity fails, or any nonzero syndrome
     - the whole packet is discarded (this flit and every flit up to its
       tail), credits returned
     - ROUTE_DISCARD once per packet, and TABLE_PARITY for a parity failure
   * - body or tail of a discarded packet
     - discarded, credit returned
     - none
   * - any other flit
     - buffered and forwarded
     - none

A packet ends without its tail when its upstream's ``alive`` falls (see
`Ready, alive and credits`_), when a head or single-flit packet arrives while
it is open, or when an accepted memory BIST start has lowered ``rx<p>_ready``
and the sender's stop time has run out (see `Memory BIST`_). Its flits that
reached the router are forwarded, and the packet leaves without its tail; the
next head on its output VC ends it downstream. Its output VC is freed by
whichever comes first, whether or not that cycle's grants are committed:

* the next buffered head of the same input VC reaches the front of its
  descriptor queue, or
* the input VC holds no flit and forwards no packet (none is open, or the
  open one is being discarded). The output VC is then freed at the third edge
  after the edge that granted the packet's last buffered flit, or at the
  second edge after the one that ended the packet if its flits have all been
  granted by then, and the freeing adds 1 to ORPHAN_COUNT.

An output VC is therefore held by a packet that has ended without its tail
only until that packet's flits that reached the router have been granted. A
tail whose type an upset turned into a body leaves its packet open, which the
next head on that input VC ends.

Arbitration
-----------

In every cycle each output is granted to at most one input, and each input
sends at most one flit. The choice is made in two steps.

#. Each input picks one of its VCs whose front flit can go: a head needs a
   free output VC, and a body or tail needs the output VC that its packet
   owns. Both need a downstream credit and an output whose ``tx<p>_ready``
   and ``tx<p>_alive`` are high. When both VCs can go, the VC that was not
   granted last comes first. After reset VC 0 comes first.
#. Each output takes, among the inputs whose picked VC is aimed at it, the
   first input at or above its pointer, wrapping from 7 to 0. The pointer
   then moves to the input after the one granted. After reset every pointer
   is at input 0.

An input whose picked VC loses gets no grant in that cycle, even if its other
VC could have gone to another output. A cycle that is aborted (see ABORT_COUNT
and ILLEGAL_COUNT) grants nothing and returns every VC choice and every output
pointer to its reset value. When two inputs' heads wait for one free output VC,
the output grants one of them by this order. The other head waits until that
output VC is free again, which is after the winner's tail has been granted or
its packet has been ended in one of the ways above.

Latency and throughput
----------------------

A head flit that meets no contention is sampled at the receive pins at edge 1
and is driven on the transmit pins after edge 7, so a receiver samples it at
edge 8 at the latest. Every port can receive and send one flit in every
cycle. With one packet stream from each input to a distinct output (a
permutation), every output sends one flit per cycle, with no bubble between
back-to-back packets.

Ready, alive and credits
------------------------

Each link direction has a valid, a ready, an alive and a 2-bit credit signal.
The description below is for the router's receive side (``rx<p>_*``). The
transmit side (``tx<p>_*``) follows the same rules with the router as the
sender.

* The sender holds one credit for each free slot of each VC. It sends a flit
  only with ``valid`` high, while it holds a credit for the flit's VC, and
  takes one credit for it.
* The receiver pulses ``credit[v]`` for one cycle for each slot of VC ``v``
  that it frees. Both bits can pulse in the same cycle. The sender adds each
  pulse to its credit count, up to 128.
* The receiver lowers ``ready`` while its logic is in reset, while it
  prepares or runs memory BIST, and while the sender's ``alive`` is low. It
  raises ``ready`` only when every buffer of the port is empty, no credit
  pulse is still owed and ``ready`` has been low for at least 8 cycles. The
  last condition lets every flit that the sender launched before it saw
  ``ready`` fall land first, so that the credit reload never counts a slot
  that such a flit fills. The router meets it because its shortest core
  reset, at 4 cycles of ``axi_clk``, already lasts 8 cycles of ``clk``.
* When the sender sees ``ready`` rise, it sets its credits to 128 for both
  VCs. Credit pulses seen while ``ready`` is low, or in the cycle in which it
  rises, are ignored.
* The sender stops sending within 8 cycles after ``ready`` falls at its pins.
  The receiver handles every flit that it samples in those 8 cycles as usual.
* After its own reset, the sender holds ``alive`` low until it has sampled
  ``ready`` low, and then raises it. It sends nothing until ``ready`` rises
  after that.
* The sender never drives ``valid`` high while its ``alive`` is low, and
  lowers both at the same edge when it enters reset. A flit sampled with
  ``alive`` low would otherwise reach a port whose open packet has already
  lost its output VC, and would stay at the front of its queue until a core
  reset.
* While ``alive`` is low, the receiver holds ``ready`` low and empties its
  buffers by forwarding their flits as usual. When ``alive`` falls, the
  receiver ends the open packet of each VC of that port at the edge after
  the first edge that samples ``alive`` low, without a count in TYPE_ERROR,
  and frees its output VC once its flits have been granted (see
  `Packets`_), so that packets from other inputs can take it. This holds for
  an upstream reset of any length. An ``alive`` that falls while no packet of
  the port is open frees nothing and counts nothing.

In the router, ``rx<p>_ready`` is sampled low from the second edge after the
first edge that samples ``rx<p>_alive`` low. The receive side forwards its
buffered flits to their outputs while ``rx<p>_ready`` is low. The transmit
side sends only while ``tx<p>_ready`` is high, and a credit pulse that would
take a VC's count past 128 is ignored and counted in CREDIT_EXCESS.

Resets
------

``rst_n`` resets the core: the link ports, the partitions, the allocators and
the register file. ``axi_rst_n`` resets only the AXI4-Lite slave. Each is
asserted and released through a synchronizer of three stages, so the logic
behind it enters and leaves reset 3 cycles of its own clock after the pin
changes, and only just after a clock edge. The registers that drive the link
outputs and the AXI4-Lite outputs take the reset through their data path, so
those outputs take their reset values at the next edge, 4 cycles after the
pin, and leave them with the rest of the logic. Both clocks must run while
either reset is asserted, for at least 4 cycles of ``axi_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - outcome
   * - ``rst_n`` asserted alone
     - buffered flits are lost. ``rx<p>_ready``, ``rx<p>_credit``,
       ``tx<p>_valid`` and ``tx<p>_alive`` go low. Flits at the receive pins
       are ignored. The AXI4-Lite slave holds ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready`` low, and ends an access that it
       has accepted and not answered with SLVERR (read data 0).
   * - ``rst_n`` released
     - registers and tables take their reset values. Each link goes through
       the alive and ready sequence above before flits flow again.
   * - ``axi_rst_n`` asserted alone
     - the slave drops an access in progress without a response, as AXI
       requires of a reset. The core runs on, and a register access that it
       was serving completes inside the core.
   * - ``axi_rst_n`` released
     - the slave accepts nothing until the core has finished the access that
       was in progress when the reset was asserted. A later read never
       returns an earlier access's data.

Register port
-------------

The AXI4-Lite slave has a 16-bit byte address and 32-bit data.
``s_axi_awprot`` and ``s_axi_arprot`` are accepted and ignored, and so is
``s_axi_wstrb``: every write writes the whole word. Address bits [1:0] are
ignored. The slave serves one access at a time, and it accepts the next
only after you have taken the response. It takes a write when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and raises
``s_axi_awready`` and ``s_axi_wready`` together. When a read is presented
in the same cycle as a complete write, the write is served first, so a read of
the same register returns the new value. A read is served ahead of a write
whose address or data has not arrived yet.

A write takes effect in the core at one ``clk`` edge after its AW and W
handshake and before ``s_axi_bvalid`` rises. A read takes its data at one
``clk`` edge after its AR handshake and before ``s_axi_rvalid`` rises. The
edge within that window is not specified, so the order between an access and
any event that falls inside its window (a flit, a counted error, a change of
``ready`` or ``alive``) is free. Where the two meet in the same cycle of the
core, the outcome is given under `Order of meeting requests`_.

.. list-table::
   :header-rows: 1

   * - response
     - when
   * - OKAY (00)
     - every mapped access, including a write to a read-only register, which
       is ignored
   * - SLVERR (10)
     - an unmapped address, a destination-table entry at or above
       ``DEST_ENTRIES``, a BIST start that is refused, or an access cut off
       by a core reset

Every read that is answered with SLVERR returns 0. Bits that no field names,
DEST[31] included, read 0.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - offset
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x52545231
   * - 0x0004
     - CTRL
     - RW
     - [0] ``cg_force``, opens every clock gate. [2:1] allocation mode: 0
       lockstep, 1 commit allocator A alone, 2 commit allocator B alone, 3
       lockstep. Reset 0.
   * - 0x0008
     - STATUS
     - RO, W1C
     - [0] lockstep fault, sticky, write 1 to clear. [1] parity error of
       the allocator's one-copy state (the failures that PARITY_COUNT
       counts), sticky, write 1 to clear. [2] BIST running. [3] BIST done,
       cleared by a start. [4] BIST failed (any bit of BIST_RESULT). [5]
       idle: every buffer, descriptor queue and pipeline stage is empty.
       It stays set while the March C- test runs. A flit that arrives at
       the receive pins during the test is dropped and clears it for a
       cycle.
   * - 0x000C
     - ABORT_COUNT
     - counter
     - cycles aborted because the two allocators disagreed
   * - 0x0010
     - ILLEGAL_COUNT
     - counter
     - cycles aborted by the legality check, which judges allocator B's
       grants in mode 2 and allocator A's in the other modes. In lockstep a
       cycle whose grants differ and whose A grants are illegal counts here
       and in ABORT_COUNT.
   * - 0x0014
     - PARITY_COUNT
     - counter
     - cycles in which a parity check of the allocator's one-copy state
       failed
   * - 0x0018
     - FAULT_INJECT
     - RW
     - fault injection, see below. Reset 0.
   * - 0x001C
     - DEST_SIZE
     - RO
     - ``DEST_ENTRIES``
   * - 0x0020
     - BIST_CTRL
     - WO
     - write [0] = 1 to start memory BIST (see `Memory BIST`_). The start
       is refused with SLVERR while STATUS[5] is clear or STATUS[2] is set.
       Reads 0.
   * - 0x0024
     - BIST_RESULT
     - RO
     - bit ``2p+w`` is set when the macro of port ``p`` holding the low
       (``w`` = 0) or high (``w`` = 1) word failed. Cleared by a start.
       Reset 0.
   * - 0x0028
     - ORPHAN_COUNT
     - counter
     - output VCs freed because their packet ended without its tail and its
       input VC then held no flit and forwarded no packet (see `Packets`_)

FAULT_INJECT fields:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - function
   * - [0]
     - flip A: for one cycle, invert grant (input, output) of allocator A.
       Clears itself after that cycle.
   * - [1]
     - flip B: the same for allocator B
   * - [2]
     - stuck A: invert grant (input, output) of allocator A in every cycle
       while set. A flip bit and a stuck bit of the same allocator set
       together invert the grant once.
   * - [3]
     - stuck B: the same for allocator B
   * - [4]
     - priority A: invert one bit of allocator A's priority state once.
       Clears itself.
   * - [5]
     - ownership parity: invert the stored parity of output VC (output, 0)
       once. Clears itself. The parity fails, and counts in PARITY_COUNT,
       in every cycle until that output VC is next taken or freed.
   * - [6]
     - credit parity: invert the stored parity of the credit counter of
       output VC (output, 0) once. Clears itself. The parity fails in every
       cycle until the counter is reloaded, when ``tx<p>_ready`` of that
       output rises.
   * - [7]
     - queue parity: invert the stored parity of the head entry of the
       descriptor queue of input VC (input, 0) once. Clears itself. The
       parity fails in every cycle until that entry is popped. Nothing
       fails if the queue is empty after that cycle.
   * - [10:8]
     - input
   * - [14:12]
     - output

Port registers
~~~~~~~~~~~~~~

Port ``p`` has a block of 1 KiB at 0x1000 + 0x400 * ``p``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 56

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - RX_SINGLE
     - counter
     - flits received with a single-bit syndrome
   * - 0x004
     - RX_DOUBLE
     - counter
     - flits received with a multi-bit syndrome
   * - 0x008
     - TX_SINGLE
     - counter
     - flits sent with a single-bit syndrome
   * - 0x00C
     - TX_DOUBLE
     - counter
     - flits sent with a multi-bit syndrome
   * - 0x010
     - DROP_NOT_READY
     - counter
     - flits dropped because ``rx<p>_ready`` was low
   * - 0x014
     - DROP_FULL
     - counter
     - flits dropped at a full VC
   * - 0x018
     - CREDIT_EXCESS
     - counter
     - ``tx<p>_credit`` pulses ignored at a count of 128
   * - 0x01C
     - TYPE_ERROR
     - counter
     - bodies or tails with no open packet, and heads while a packet is open
   * - 0x020
     - ROUTE_DISCARD
     - counter
     - packets discarded for want of a trustworthy route
   * - 0x024
     - TABLE_PARITY
     - counter
     - lookups whose entry failed its parity check
   * - 0x028
     - POINTER_PARITY
     - counter
     - cycles in which a buffer pointer failed its parity check
   * - 0x02C
     - PORT_INJECT
     - WO
     - [0] invert the stored parity of VC 0's write pointer once. [1] the
       same for its read pointer. The parity fails, and counts in
       POINTER_PARITY, in every cycle until a core reset or the end of a
       memory test. Reads 0.
   * - 0x030
     - PORT_STATUS
     - RO
     - [0] ``rx<p>_ready``. [1] ``tx<p>_alive``. [2] ``tx<p>_ready`` as
       sampled. [3] busy: the port holds a flit on its receive or transmit
       side, owes a credit or has a descriptor queued at the top.
   * - 0x200 + 4 * e
     - DEST[e]
     - RW
     - [2:0] output port, [8] valid, [16] stored parity, even over [8] and
       [2:0] (read only). A write with [31] set stores the inverted
       parity. Reset: every field 0, which is an invalid entry with good
       parity. Entries at or above ``DEST_ENTRIES`` give SLVERR.

Order of meeting requests
-------------------------

The tables give the outcome wherever two requests can meet on one address or
resource in the same cycle of the core. Requests that cannot meet are listed
with the reason. Seen from the AXI4-Lite pins, an access takes effect somewhere
inside the window given under `Register port`_, and the order between it and
an event inside that window is free.

Register port:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - a complete write (AW and W) and a read presented together
     - the write is served first, and a read of the same register returns
       the new value
   * - a read and a write whose AW or W alone is valid
     - the read is served first
   * - two writes to one register
     - served in order of acceptance, so the second one's value stays
   * - a counter increment and a clear by an AXI write in the same cycle
     - the counter reads 0 afterwards. The clear wins and the increment is
       lost.
   * - two events of one counter in the same cycle (both VCs of
       CREDIT_EXCESS, or several output VCs freed for ORPHAN_COUNT)
     - the counter rises by the number of events, up to 0xFFFF
   * - a sticky STATUS bit set and cleared (W1C) in the same cycle
     - the bit stays set
   * - a write to FAULT_INJECT and the self-clearing of its one-shot bits
     - the write wins. A one-shot bit is set for exactly one cycle after the
       write takes effect and reads 0 afterwards. Because each access takes
       several cycles, a write never meets the clearing of the bits that the
       write before it set.
   * - a PORT_INJECT write and an advance of the same pointer
     - both take effect: the pointer advances and its predicted parity is
       inverted
   * - a table write and a lookup of the same entry
     - the lookup uses the old entry, and lookups in later cycles the new
       one. A head sampled at the receive pins after ``s_axi_bvalid`` of the
       write has risen uses the new entry.
   * - a register read of a port and a change of that port's ``ready``,
       ``alive`` or busy state
     - the read returns the state at the one edge at which it samples. The
       order between the change and the read is free.

Memory BIST:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - a BIST start and traffic
     - a start while STATUS[5] (idle) is clear is refused with SLVERR. An
       accepted start is handled as described in `Memory BIST`_.
   * - a BIST start while a test runs
     - refused with SLVERR
   * - a BIST start and a register access to a port
     - cannot meet, because the slave serves one access at a time. Register
       accesses during a test are served as usual.
   * - a PORT_INJECT write during a test
     - the inverted parity counts in POINTER_PARITY until the end of the
       test, which resets the pointers and their parity

Link ports:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - ``tx<p>_credit`` pulses on both VCs in one cycle
     - each VC's count rises by 1. At 128 each pulse is ignored and counted,
       so CREDIT_EXCESS can rise by 2.
   * - a ``tx<p>_credit`` pulse and the rise of ``tx<p>_ready``
     - the pulse is ignored, not counted, and the count is 128
   * - a ``tx<p>_credit`` pulse and a grant that spends a credit of the same
       output VC
     - both take effect and the count is unchanged. At a count of 128 the
       pulse is not counted in CREDIT_EXCESS.
   * - two slots of one VC freed in one cycle (a read and a discarded flit)
     - two pulses on ``rx<p>_credit[v]`` in successive cycles, never one
   * - a flit sampled at the edge that first samples ``rx<p>_alive`` low
     - cannot happen: the sender never drives ``valid`` while its ``alive``
       is low (see `Ready, alive and credits`_)
   * - a write and a read of one buffer slot (the SRAM's two ports)
     - cannot happen: the two addresses are equal only when the VC is empty
       or full, and then one of the two accesses does not take place. An
       assertion checks this.

Allocation:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - heads of two inputs for one free output VC
     - the output grants one input by the order under `Arbitration`_. The
       other head waits until that output VC is free again.
   * - front flits on both VCs of one input
     - the input picks one VC by the order under `Arbitration`_
   * - an abort and a tail grant
     - nothing is committed. The tail is granted again on a later cycle and
       frees its output VC only then.
   * - an abort and a head at the front of an input VC that still owns an
       output VC
     - the old ownership is freed anyway
   * - an abort and the freeing of an output VC whose input VC holds no
       flit and forwards no packet (ORPHAN_COUNT)
     - the output VC is freed and counted anyway
   * - that freeing and a new head of the same input VC
     - the output VC is freed once: counted, if the head was buffered at the
       edge before the freeing or later, and otherwise without a count when
       the head reaches the front of its queue
   * - that freeing and a grant of that output VC to another input
     - cannot meet: the output VC is owned until the edge that frees it, and
       a head requests only a free output VC. Another input can take it in a
       later cycle.

Memory BIST
-----------

You start the test by writing 1 to BIST_CTRL while the router is idle
(STATUS[5] set). Stop the traffic first, or the start is refused with SLVERR.
An accepted start lowers every ``rx<p>_ready`` until the test has ended. Each
``rx<p>_ready`` is sampled low from the fourth edge after the edge at which the
start takes effect. The ports accept and forward the flits that arrive in the
senders' stop time.
Once that time has run out, the start ends every packet that is still open,
and its output VC is freed once its flits have been granted (see `Packets`_).
The rest of such a packet, sent after the test, is discarded as body or tail
flits with no open packet (TYPE_ERROR).
After 12 cycles, and once the router is idle again, a March C- test runs on
all 16 macros at once through their BIST ports (writes on port A, reads on
port B), which takes about 2,600 cycles of ``clk`` (about 20 us). STATUS[2]
is set from the start until the end.

At the end every buffer pointer is reset, the buffers count as empty,
STATUS[3] is set and BIST_RESULT holds one fail flag for each macro.
STATUS[4] is set when any flag is. The destination tables and the counters
keep their contents. Each link then goes through the ready sequence again.
