Protocol models
===============

Two Murphi models check the rules that carry flits through the router
before the allocator RTL is relied on. ``model/rtr_messages.m`` is the link
protocol as messages between independent ends. ``model/rtr_alloc_pipeline.m``
is the allocation pipeline, one rule per clock edge, with the tables that
the allocation loop reads and writes. Both are checked with rumur, which
generates a C checker for each model.

You run them with ``make model`` (the fragment ``model/model.mk``). It needs
the Debian package ``rumur`` and a C compiler, works in ``build/model/``,
runs each checker on four threads and fails when a checker reports an
error, crashes, prints no result or runs past 300 s. The reports are kept as
``build/model/<model>.log.report``.

Message model
-------------

The model holds an upstream sender, one input port with two VCs, the
allocator, two transmit sides and a downstream receiver on each output.
Each end acts on its own, so every order of events between them is
explored. The input port has a buffer, an open-packet state (closed, open or
discarding) and the route of the open packet for each VC, the ``ready``
level with the sender's stop time, the sender's ``alive`` as last sampled,
and the BIST hold. The transmit side has its credit counts, its ``alive``
sequence after a core reset and its own stop time. The upstream sends
well-formed packets, including heads whose lookup fails, and carries on in
mid-packet after a core reset of the router.

A flit or credit pulse that its receiver cannot take is an error: a flit
into a full VC, a flit after the stop time has run out, and a credit pulse
that would take a count past the buffer size. Credit pulses count only
while ``ready`` is high, and a rising ``ready`` reloads the sender's counts.
One reset of the core, of the upstream or of either downstream can happen
at any point of a run, and the model also starts once with no reset to
spend.

The model checks these properties in every reachable state:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - credits
     - while a sender is sending and ready is high, its credits, the flits
       on the wire and the flits in the receiver's buffer add up to the
       buffer size, for both links and both VCs
   * - ownership
     - an input VC owns at most one output VC, and a body or tail at the
       front of a VC finds its output VC owned by that VC
   * - data and order
     - the buffers and wires keep their order by construction. Loss and
       duplication show as a broken credit balance, and the model drops a
       flit only in the cases that the interface defines
   * - deadlock
     - in every state that is not idle, some step can be taken without a
       new reset or BIST start: a flit or credit can move, a ready or alive
       sequence can advance, or the upstream can finish or start a packet

Allocation pipeline model
-------------------------

The model follows a flit through the stages of the plan at two inputs, two
outputs and two VCs. Each clock edge writes the buffer and the slot store
(RC), loads the descriptor register of the port, moves the descriptor
register into the top's queue (DQ), runs both allocator copies, compares
them and commits or aborts (SA), and reads the granted flit out of the
buffer into the downstream (RD). Queue credits come back one cycle after
the pop pulse, so a pop is followed by the next descriptor in the queue
three cycles later. The upstream places a flit in the IN register and the
downstream frees a slot between two edges.

The tables are the buffers and slot stores, the unsent count of each VC,
the queues with their credits, the output-VC owners, the downstream credit
counters, the availability register, both copies' round-robin state and
the grant register. The allocator picks one VC per input and then one input
per output by round robin. A head at the front of its queue frees an output
VC still held by its input VC. On an edge with a fault, one grant bit of
copy A is inverted. In lockstep the mismatch aborts the cycle and reloads
both priority states. With copy A committed alone, the legality check
aborts an illegal match and a legal one is committed.

Every commit is checked against the tables: a head may not take an output
VC that another input VC owns, a body or tail must own its output VC, and a
grant needs a downstream credit. Every read checks that the flit at the
front of the buffer is the one that the descriptor describes. The model
also checks in every state that an input VC owns at most one output VC,
that the upstream, queue and downstream credits each balance, that every
buffered flit has exactly one descriptor (unsent, in the register, queued or
granted), that an SRAM slot is never read and written in one cycle, and
the same deadlock rule as the message model.

Sizes and results
-----------------

The runs below are ``make model`` on four threads.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time
     - result
   * - messages
     - 1 input, 2 VCs, 2 outputs, 1 slot per VC at both ends, 1 reset
     - 3,533,835
     - 31 s
     - no error
   * - allocation pipeline
     - 2 inputs, 2 outputs, 2 VCs, 2 slots per VC, queues 1 deep, 1
       downstream slot
     - 5,544,085
     - 200 s
     - no error

Larger sizes ran past the limit. The message model with two slots per VC
and one reset had explored 35 million states after 300 s, and with one slot
and two resets 26 million after 240 s. The pipeline model with 4-deep
queues, up to three flits in the router and all of its faults had explored
7.9 million states after 150 s, with 1.4 million still queued.

What the models found
---------------------

Ready rising inside the stop time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface lets a receiver raise ``ready`` as soon as its buffers are
empty and no credit is owed. It does not say that the sender's stop time
must have run out first. The model with that rule as written
(``RISE_AFTER_STOP`` false) breaks the credit balance on both links:

#. The router's transmit side sends a head on output 0, VC 0, and holds no
   credit for that VC afterwards.
#. The downstream resets while the head is on the wire. Its ``ready``
   falls and the stop time begins.
#. The downstream leaves reset with its buffers empty and raises
   ``ready``. The router reloads its count to the buffer size.
#. The head lands in the downstream buffer, so the router now holds one
   credit more than there are free slots and can overfill the VC.

The same happens on the receive side when a core reset of the router is
shorter than the sender's stop time. The model now uses this rule: a
receiver keeps ``ready`` low until the sender's stop time has run out,
that is for at least 8 cycles after it fell, whatever the cause. A core
reset of the router lasts at least 8 cycles and BIST waits 8 cycles, so the
router should meet the rule, but the cycle at the boundary is not modelled
and the interface must state the rule for the link partner. The bench test is a downstream reset of a few cycles while a flit is in flight
on ``tx<p>``, followed by traffic until the VC is full.

Availability one commit late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan registers output-VC availability ahead of the loop. Loaded from
the ownership and credit registers, it shows the state before the last
commit. The model with that register alone (``MASK_LAST_GRANT`` false)
finds two errors:

#. Input 0 and input 1 each receive a head on VC 0 to output 0, which has
   one downstream credit.
#. Both descriptors reach their queues on the same edge.
#. SA grants input 0, which takes output VC (0, 0) and spends its last
   credit. The availability register still shows it free with one credit.
#. On the next edge SA grants input 1, whose head takes an output VC that
   input 0 owns.

When input 0 sends a single-flit packet instead, the second grant finds no
credit left, so the downstream VC would overflow. The fix is to
mask the availability register with the grant register, which is also a
register at the start of the loop: an output VC that the last commit gave
to a head of another input counts as owned, and one whose last credit the
last commit spent counts as empty. The bench test sends two heads from
different inputs to one output VC so that they meet at SA in consecutive
cycles, once with a single downstream credit.

Decisions
~~~~~~~~~

The models needed these choices, which the RTL and the bench must follow.

* The two VCs of a port share one descriptor register. They take it in
  round-robin order, and a flit that arrives at a VC with no unsent slot
  is that VC's oldest unsent slot, which is the empty-VC bypass.
* A head frees the output VC still held by its input VC on every edge on
  which it is at the front of its queue, aborted or not, before that edge's
  commit.
* The legality check counts a grant as requested only where the queue
  head's output VC is available and has a credit.
* Priority state follows the committed grants in both copies.
* A falling ``alive`` closes a discarding packet as well as an open one.
* A flit sent just before the upstream's reset can be handled before or
  after the router sees ``alive`` fall, so a body of that packet is either
  forwarded or discarded as a type error. Both are allowed.
* After a core reset the upstream may go on with the packet that it was
  sending, and the rest of that packet is discarded as type errors.
* An output VC held by a packet cut short is freed by the next head on the
  same input VC, or once that input VC holds no flit and forwards no packet,
  whichever comes first, so traffic from other inputs to that VC never waits
  for that input's upstream. A BIST start ends every packet still open when
  the senders' stop time has run out. The models hold only the first way of
  freeing and no BIST ending of packets; the bench checks the rest (runs
  ``short_resets``, ``discarded_head`` and ``bist_open_packet``).

What the models leave out
-------------------------

Neither model checks that a state can always drain (a liveness property).
rumur's liveness pass was stopped unfinished after about two minutes on
the message model at one slot and one reset, so both models check the
one-step deadlock rule above, which does not catch a cycle of steps that
never drains.

The message model has one input port, so it has no contention for an
output VC, and one slot per VC. It runs at most one reset, so a reset during
another one's recovery is not covered. It counts the stop time as an event
and not in cycles, so the 8-cycle figure itself is for the bench. A credit
pulse is given at the moment that its slot is freed. Since both ends follow
the rules, the drop and excess counters are never reached and count as
errors instead. Error classes, parity, tables and register access are not
modelled.

The pipeline model cuts the queues from 4 to 1 deep, so that queue credits
run out and the slot store and the descriptor sender are exercised with
two slots per VC. It therefore does not check that 4 entries cover the
round trip at full rate. A packet is started only while the router and the
downstream hold fewer than two flits, though an open packet may always be
finished. Input 1 uses VC 0 and sends its heads to output 0 only. Packets
have no body flits. Faults are inverted grants (input 0, output 0) and
(input 1, output 0) of copy A on any edge, which also covers a stuck grant
bit. The priority fault, copy B alone, the 16-abort lockstep fault and
parity are left out. The RD, XO and XB stages are one step after the grant
register, and ready, alive, resets and BIST are left to the message model.
