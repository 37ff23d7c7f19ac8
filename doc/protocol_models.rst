Protocol models
===============

Two Murphi models check the router's link protocol and its switch allocation pipeline at the smallest size at which requests collide. You run both with ``make -f murphi/model.mk model``. The target translates each model with rumur (Debian package ``rumur``), compiles the verifier with ``cc -O2 -mcx16 -pthread``, and runs it with a limit of 300 s. It fails on any error, on a liveness failure and on a time-out. The runs are not part of CI.

The verifiers are generated with ``--deadlock-detection off``. A settled link model has nothing left to do, and the allocation model's clock rule always fires, so rumur's own check would report the wrong states. Deadlock is checked instead by a liveness property in the link model (from every reachable state a state is reachable in which all traffic has drained and every credit is home) and by a work-conservation check in the allocation model.

Link model
----------

``murphi/link.m`` is a ring of three routers joined by three links, each with a forward wire (phits, idles, training idles) and a backward wire (credits, idles, training idles). Every message of a wire arrives in order, and up to two messages can be in flight on each wire. Link 2 (router 2 to router 0) is the wrap link.

.. list-table:: Link model size
   :header-rows: 1

   * - item
     - value
   * - routers, links
     - 3, 3
   * - virtual channels
     - 2 (channel 1 is the dateline channel)
   * - input buffer
     - 4 entries, 1 private per channel, 2 shared
   * - packets
     - one from router 0 and one from router 1, 2 phits, each two hops in the plus direction
   * - messages in flight
     - 2 per wire direction
   * - faults
     - one per run on link 0: a reset of either end, or the loss of one credit

Routers 0 and 1 inject a packet at the node. Each packet is forwarded once and ejected at the router two hops on, so the packet of router 0 passes through router 1 on channel 0 and the packet of router 1 takes the wrap link on the dateline channel. Routing, the dateline channel and the credit rule follow Interface_, sections "Routing" and "Credits": the output channel is the dateline channel on the wrap link or when the packet arrived on it, and a sender may send on channel v when its mirror of v is below the private count or the shared entries in use are below the shared count.

The model contains:

- the credit mirror of every sender and the per-channel queues of every receiver;
- ownership of every output channel from head to tail, for link outputs and the node output;
- two-sided training after a reset of either end, with the flush of the receiver's queues;
- the close of a partly forwarded packet with a bad tail when its input link trains;
- the discard of a cut packet's remaining phits (``sp_grant_drop``) when its output link trains;
- the idle totals, kept modulo 2 per channel, and the retrain that follows a mismatch.

A message that a state does not expect is an error. The model reports a phit for a full buffer, a phit that does not continue its packet (a body without a head, a second head, a phit out of order), a credit for an empty channel, a phit or a credit that arrives at a port in the ready state of training, and an idle whose totals differ when no fault has happened.

Invariants and properties
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - check
   * - ownership
     - a head is granted only a free output channel, and a later phit only the channel its packet owns; a buffer never holds more than its 4 entries
   * - data
     - every phit continues its packet at every receiver and at the node, a packet is delivered at most once, and a cut packet arrives only as a bad tail, never as a new packet
   * - order
     - phits of one channel arrive in the order they were sent (wires and queues are FIFOs)
   * - credits
     - while both ends are up, the mirror is at least the receiver's occupancy of each channel
   * - deadlock
     - liveness: all packets can drain, all ends come up, every mirror returns to zero, and without a fault every packet is delivered

Training handshake
~~~~~~~~~~~~~~~~~~

Specification_, section "Training", gives the design's handshake, in which every training idle carries the sender's 4-bit epoch and an echo of the last epoch it received, and a port moves on only on idles that echo its current epoch. The model abstracts that handshake to the ordering below. It keeps the two stages and the rule that a second-stage idle counts only after a first-stage idle of the same training, which is what the epochs enforce in the design, but it has no epoch numbers:

.. list-table::
   :header-rows: 1

   * - state
     - sends
     - leaves when
   * - up
     - traffic, idles
     - a training idle (TRAIN1) arrives, a reset, or an idle totals mismatch; it then enters flush
   * - flush
     - TRAIN1 (idle, select 7, payload bit 0 clear)
     - it has sent at least one TRAIN1 and has received a TRAIN1 since it entered flush; it then enters ready
   * - ready
     - TRAIN2 (idle, select 7, payload bit 0 set)
     - it has sent at least one TRAIN2 and has received a TRAIN2 after the TRAIN1 of the step above; it then enters up

Phits, credits and idles that arrive in flush are dropped. A TRAIN2 that arrives at a port that is up is stale and is ignored. A port enters up in the cycle in which its condition holds, before it handles the next message from the wire.

The design's conditions differ from the model's in ways the model does not check. The design moves to the second stage on a training idle of either stage that echoes its epoch, and only once its flush is done and it has measured its alignment delay. The named phase link also waits for the phase adoption after a core reset, and the spine holds every link in training with ``sp_retrain`` while an adoption is pending. The epoch is 4 bits and wraps, while the model's same-training rule never wraps.

Allocation model
----------------

``murphi/alloc.m`` runs the spine allocator and the partition's presentation cycle by cycle. One rule is one clock cycle, and its parameters are the environment's choices for that cycle: which channel of each input receives a phit, which output channel returns one credit, and whether output 0 is masked by a reserved slot. Each start state fixes the routes of all packets. The first packet always goes to output 0, channel 0, because the outputs and channels are alike up to renaming.

.. list-table:: Allocation model size
   :header-rows: 1

   * - item
     - value
   * - inputs, outputs, virtual channels
     - 2, 2, 2
   * - packets
     - input 0: 2 on channel 0 and 1 on channel 1. Input 1: 1 on channel 0. Each 2 phits, route (output and output channel) free
   * - input queue
     - 2 phits per channel
   * - downstream buffer
     - 4 entries, 1 private per channel
   * - presentation lag
     - 2 cycles

The model holds these tables:

.. list-table::
   :header-rows: 1

   * - table
     - side
     - contents
   * - ``arrived``, ``applied``
     - partition
     - phits written and phits read per input channel
   * - ``routes``
     - partition
     - output and output channel of each packet, written before its head arrives
   * - ``stage``
     - both
     - the grant register G and the partition's grant register, with channel, output, output channel and tail
   * - ``count``, ``granted``
     - spine
     - phits reported and not yet granted, and phits granted of the current packet
   * - ``owners``, ``mirror``
     - spine
     - output channel ownership and downstream credit mirrors
   * - ``held``, ``receiving``
     - downstream
     - occupancy and the packet in progress on each output channel

The presentation in cycle t reflects every arrival up to cycle t and every grant whose G register was valid in cycle t-2 or before, and the model's spine reads it in the same cycle. The spine therefore keeps the two youngest grants of each input and counts the tails among them. With no such tail it uses the head presentation, with one it uses the next presentation, and with two it stops with an error. This is the allocator of the plan. The design now registers every partition signal in the spine before the allocator (Specification_, section "Units and pipeline"), so its allocator sees each presentation one cycle later, can have two unaccounted tails, and uses a third presentation (``sp_after_*``). The model does not include that register or the third presentation. Each output grants one phit a cycle and each input takes one grant a cycle. Priority is fixed (input 0 before input 1, channel 0 before channel 1), which is one legal outcome of the round-robin arbiters. The only stall is the reserved-slot mask on output 0. No bypass is modelled, because the specification states none.

When the partition reads a granted phit, the model checks that the phit has arrived, that its packet's route is the output and channel that the spine granted, that the tail marking agrees, and that the phit continues the packet in progress on that output channel.

Invariants and properties
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - check
   * - ownership
     - a head is granted only a free output channel, and a body or tail only the channel its own input channel owns
   * - data
     - every phit goes to its packet's output and channel, and packets on one output channel never merge
   * - order
     - phits arrive in order on every output channel, and ``count`` equals the phits arrived less those read and in flight
   * - credits
     - the mirror is at least the downstream occupancy, and downstream never overflows
   * - deadlock
     - the allocator never spends a cycle without a grant while some input channel has a grantable phit on an unmasked output, and a drained router holds no credit and no channel

Decisions
---------

The interface left these points open when the models were written, and the models fixed them. The design has taken each of them over, the first in the form of the epochs:

- The training handshake above, including the rule that a TRAIN2 counts only after a TRAIN1 of the same training.
- A credit carried in the credit field of an idle counts in that idle's totals at both ends. The model sends the credit ahead of the idle on the same wire.
- A port that trains drops everything it receives and returns no credit for the entries it flushes. Its peer restores its mirror to empty when it enters training.
- Packets cut by training are lost, not retransmitted. A cut packet ends as a bad tail at its next receiver or is dropped whole.
- The node output uses the head's class as its channel, so two packets that arrive on different channels and eject at one node share node channel 0 and are serialized by its ownership.
- The spine decides which presentation to use from the tail bits of its own youngest grants per input, not from the presentation.

Counterexamples
---------------

Each trace below is a testbench case for the link partition and the spine, in the runs named in Specification_, section "Protocol model results". Both were found in earlier runs of the link model with faults allowed on every link, before it was cut down.

.. list-table::
   :header-rows: 1

   * - trace
     - change
   * - Link 1 transmit end resets and sends TRAIN1. The receive end trains, and both exchange TRAIN1 and TRAIN2. The transmit end comes up and sends the head of a packet, which reaches the receive end while that end has sent and received TRAIN2 but has not yet left ready.
     - A port enters up in the cycle its condition holds, before it handles another phit from the wire.
   * - A credit on link 1 is lost. The receive end's idle shows the mismatch, and the transmit end retrains. Both ends exchange TRAIN1 and TRAIN2, and the transmit end comes up and sends a head. The receive end is then reset while the transmit end's TRAIN2 is still on the wire. It takes that stale TRAIN2 as the peer's readiness, enters ready after its own TRAIN1, and the head arrives. Had it come up, the body of the cut packet would have been taken as a new packet.
     - A TRAIN2 counts only if a TRAIN1 was received earlier in the same training. The stale TRAIN2 is ignored, the transmit end sees the new TRAIN1 and retrains, and its phits in flight are dropped in flush. The design enforces the same-training rule with the epoch and echo of every training idle.

The allocation model found no counterexample. At its size, with the spine reading the presentation in the cycle the partition drives it, no input channel ever had two granted tails that its presentation did not yet reflect, and the spine never granted a phit to an output other than its packet's route. That result does not carry over to the design's allocator, which reads a registered presentation one cycle later and needs the third presentation for the case of two tails.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - link
     - 2,404,613
     - 14,784,440
     - 69 s
     - no error, liveness proved
   * - alloc
     - 751,650
     - 67,648,500
     - 218 s
     - no error

Times are for 4 verifier threads on a shared 15-core machine under other load, so the allocation model is close to the 300 s limit. If it times out on a busier machine, the run fails and the model must be cut further.

What the models leave out
-------------------------

Both models were cut down until they finish inside the limit. The larger runs that did not finish are listed so that you know what is unchecked:

- Packets of 3 phits on the ring, one fault on any of the three links, and a reset and a credit loss in the same run each ran past 300 s (over 10 million states) and are not part of ``make model``.
- Only two packets travel the ring. Even with one 2-phit packet from every router and no fault, the ring cannot deadlock without the dateline rule (a run with the rule switched off passed, 3,042,371 states in 196 s on one thread). The deadlock freedom of the dateline channel is therefore not demonstrated at this size, and the model checks only that the channel change at the wrap link and its continuation on the next hop keep every packet whole.
- Faults occur only on link 0, at most one per run. The close of a partly forwarded packet (router 1, after a reset of link 0's receive end) and the drop at the node source (router 0, after a reset of link 0's transmit end) are reached. The discard of a cut packet's phits at a link input is in the model but not reached, because no packet passes through router 0. A reset of a whole router is modelled as a reset of one link end, and the other links of that router stay up.
- The idle totals are kept modulo 2 instead of 256, which is exact for one lost credit per training.
- The free list of the input buffer is abstracted to per-channel queues and a total count, so the one-owner rule of a buffer entry is checked as the bound on occupancy.
- The allocation model has no reserved phits, no node or configuration inputs, no input mask, no link training, no close or discard requests, and credits return one per cycle at most. Its arbiters use a fixed priority, so the rotation of the round-robin arbiters and their fairness are not checked.
- The allocation model's liveness property (every packet delivered, every credit home) was dropped. Its state space was explored in full, but the liveness proof still had 750,622 states to go after 300 s. The work-conservation check and the drain invariant stand in for it, and they do not show that delivery is always reachable.
- Neither model includes the slot table, the CRC itself, alignment, the phase adoption or configuration packets.
- The link model has no epochs or echo, no delay measurement and no ``sp_retrain`` level. Its same-training rule stands in for the epochs, so the wrap of the 4-bit epoch after 16 trainings is not checked.
- The allocation model has the plan's presentation timing. The spine's input register, the two-tail case it creates and the ``sp_after_*`` presentation are not modelled.

.. _Specification: spec.html
.. _Interface: interface.html
