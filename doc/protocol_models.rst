Protocol models
===============

Two Murphi models check the router's link protocol and its switch allocation pipeline at the smallest size at which requests collide. You run both with ``make model``. The target translates each model with rumur (Debian package ``rumur``), compiles the verifier with ``cc -O2 -mcx16 -pthread``, and runs it with a limit of 300 s and ``MODEL_THREADS`` verifier threads (4 unless you set it). It fails on any error, on a liveness failure, on a cover statement that is never reached and on a time-out. The runs are not part of CI.

The verifiers are generated with ``--deadlock-detection off``. A settled link model has nothing left to do, and the allocation model's clock rule always fires, so rumur's own check would report the wrong states. Deadlock is checked instead by a liveness property in the link model (from every reachable state a state is reachable in which all traffic has drained and every credit is home) and by a work-conservation check in the allocation model.

Link model
----------

``murphi/link.m`` is a ring of three routers joined by three links, each with a forward wire (phits, idles, training idles) and a backward wire (credits, idles, training idles). Every message of a wire arrives in order, and up to two messages can be in flight on each wire. Link 2 (router 2 to router 0) is the wrap link. Each end of a link is one port with its own training state, epoch and echo.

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
     - up to two per run, all on link 1: a reset of either end (at most once per end) and the loss of one credit
   * - epoch
     - 4 bits, as in the design

Routers 0 and 1 inject a packet at the node. The packet of router 0 passes through router 1 on channel 0 and the packet of router 1 takes the wrap link on the dateline channel, so both cross link 1. Routing, the dateline channel and the credit rule follow Interface_, sections "Routing" and "Credits", except that the models' buffers are too small for the rule's hold on a waiting channel (8 shared entries without a credit in 128 cycles), which they leave out. That hold only withholds sends that the models allow. Neither model has the credit return of a granted phit that the crossbar does not send, the crossbar's clear of its closed channels when an output trains, or the discard of a head routed back out of its own link; these are covered by the bench runs input_cuts, cut_twice and turn_back, and the models have not been run again since they were added to the design.

The model contains:

- the credit mirror of every sender and the per-channel queues of every receiver;
- ownership of every output channel from head to tail, for link outputs and the node output;
- two-sided training after a reset of either end, with the epoch and echo of every training idle and the flush of the receiver's queues;
- the close of a partly forwarded packet with a bad tail when its input link trains, and the close of a partly ejected packet at the node;
- the discard of a cut packet's remaining phits, with their credits returned (``sp_grant_drop``), when its output link trains;
- the drop at the node source of the rest of a packet whose output link trains;
- the idle totals of phits sent and credits returned, kept modulo 2 per channel on link 1, and the retrain that follows a mismatch.

A message that a state does not expect is an error. The model reports a phit for a full buffer, a phit that does not continue its packet (a body without a head, a second head, a phit out of order), a credit for an empty channel, a phit or a credit that arrives at a port in the second stage of training, and an idle whose totals differ when no credit has been lost.

Training handshake
~~~~~~~~~~~~~~~~~~

The model follows Specification_, section "Training". A port steps its epoch when a fault or a stage-1 idle received while up starts its training, and restarts at epoch 0 and echo 0 after a reset. Every training idle carries the sender's stage, epoch and echo, and a port in training copies the epoch of every training idle it receives into its echo.

.. list-table::
   :header-rows: 1

   * - state
     - sends
     - leaves when
   * - up
     - traffic, idles
     - a stage-1 idle arrives, a reset, or an idle-total mismatch; it then enters the first stage
   * - first stage
     - stage-1 idles
     - it has sent a stage-1 idle and then receives a training idle of either stage whose echo equals its epoch; it then enters the second stage
   * - second stage
     - stage-2 idles
     - the last message from the peer is a stage-2 idle whose echo equals its epoch, and it has sent a stage-2 idle with its current echo; it then comes up

Phits, credits and idles that arrive in the first stage are dropped. A stage-2 idle that arrives at a port that is up is ignored and not echoed. The model sends training idles only when the wire is empty, while the design sends one in every cycle. Two rules stand in for that difference. A matching stage-2 idle stays valid until the next message from the peer replaces it, and a port whose echo changes must send a stage-2 idle with the new echo before it comes up, as the design's transmit register does in the cycle the port comes up.

Invariants and properties
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - check
   * - ownership
     - a head is granted only a free output channel, and a later phit only the channel its packet owns; a buffer never holds more than its 4 entries
   * - data
     - every phit continues its packet at every receiver and at the node, a packet is delivered at most once, and a packet that lost a phit to training is never delivered with a good tail
   * - order
     - phits of one channel arrive in the order they were sent (wires and queues are FIFOs)
   * - credits
     - while both ends are up and no credit is lost, the mirror equals the receiver's occupancy plus the phits and credits in flight, for each channel; this holds after every reset and retrain
   * - deadlock
     - liveness: all packets can drain, all ends come up, every mirror returns to zero, and without a fault every packet is delivered

Cover statements make the run fail unless each of these is reached: the discard of a cut packet at a link input, the close of a partly forwarded packet by a bad tail, the close at the node, the drop at the node source, a phit dropped in training, a credit-total mismatch that retrains the link, a stage-2 idle ignored while up, and a training idle whose echo does not match.

Allocation model
----------------

``murphi/alloc.m`` runs the spine allocator and the partition's presentation cycle by cycle, with the spine's input register. One rule is one clock cycle, and its parameters are the environment's choices for that cycle: which channel of each input receives a phit, whether the downstream side returns one credit, and whether output 0 is masked by a reserved slot. Each start state fixes the routes of all packets. The first packet always goes to output 0, channel 0, because the outputs and channels are alike up to renaming.

.. list-table:: Allocation model size
   :header-rows: 1

   * - item
     - value
   * - inputs, outputs, virtual channels
     - 2, 2, 2
   * - traffic, one channel
     - input 0 sends 3 packets on channel 0, with free routes (16 start states); the partition holds up to 4 phits; no mask
   * - traffic, contention
     - input 0 sends 2 packets on channel 0 and 1 on channel 1, input 1 sends 1 on channel 0; the first two have free routes, the other two go to output 0 on either channel (16 start states); the partition holds up to 2 phits per channel; output 0 can be masked
   * - packet length
     - 2 phits
   * - downstream buffer
     - 4 entries, 1 private per channel
   * - credits
     - at most one a cycle, for the lowest-numbered occupied output channel

The model holds these registers and tables:

.. list-table::
   :header-rows: 1

   * - table
     - side
     - contents
   * - ``arrived``, ``applied``, ``routes``
     - partition
     - phits written and read per input channel, and the route of each packet
   * - ``presented``, ``arrival_report``
     - partition
     - the head, next and after presentation of each channel, and the arrival report (``sp_head_*``, ``sp_next_*``, ``sp_after_*``, ``sp_arr_*``)
   * - ``edge_grant``
     - partition
     - the grant register at the inner edge
   * - ``spine_presented``, ``spine_report``, ``spine_credit``
     - spine
     - the input register of the presentation, the arrival report and the returned credit
   * - ``count``, ``granted``, ``held_route``, ``recent_tails``
     - spine
     - phits reported and not yet granted, progress and route of the current packet, and the tails granted in each of the last three cycles
   * - ``channel_turn``, ``input_turn``
     - spine
     - the round-robin pointers of each input's channel arbiter and each output's input arbiter
   * - ``owners``, ``mirror``, ``spine_grant``
     - spine
     - output channel ownership, downstream credit mirrors and the grant register G
   * - ``held``, ``receiving``
     - downstream
     - occupancy and the packet in progress on each output channel

The cycle relations are those of the design. A grant decided in cycle c is in G in cycle c+1, in the partition's grant register in c+2, where it reads the phit, and in the partition's presentation in c+3. The spine registers the presentation, so the allocator sees that grant in cycle c+4. In cycle c the allocator therefore counts the tails it granted in cycles c-1 to c-3 and takes a head from the head, next or after presentation for zero, one or two such tails. An arrival written in cycle a is reported and presented in a+1, registered in the spine in a+2 and counted from a+3, so the presentation never lags the count. A returned credit passes the spine's input register and reaches the mirror a cycle later. Each input picks one of its requesting channels by its round-robin arbiter, and each output's round-robin arbiter grants one of the inputs that picked it. The reserved-slot mask is the only stall that the environment imposes. No bypass is modelled, because the specification states none.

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
     - every head is taken from the presentation of the packet that is really next, every phit goes to its packet's output and channel, and packets on one output channel never merge
   * - order
     - phits arrive in order on every output channel, and ``count`` equals the phits arrived less those read, in flight in G and the grant register, and not yet reported
   * - credits
     - the mirror equals downstream occupancy plus the credit in the spine's register plus the grants in flight, and downstream never overflows
   * - deadlock
     - the allocator never spends a cycle without a grant while some input channel has a grantable phit, and a drained router holds no credit and no channel

Cover statements require a head taken from the after presentation, both channels of one input requesting, two inputs requesting one output, a head waiting for an owned channel, a phit waiting for a credit, and a masked output.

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
     - 1,529,352
     - 7,241,316
     - 83 s
     - no error, liveness proved, every cover reached
   * - alloc
     - 1,828,615
     - 13,512,179
     - 192 s
     - no error, every cover reached

Times are for 2 verifier threads on a shared 15-core machine. The allocation model took 172 s in an earlier run of the same state space and 192 s with the machine's load average near 30, so it is the one to cut further if it times out.

Decisions
---------

The interface left these points open when the models were first written, and the models fixed them. The design follows each of them:

- A credit carried in the credit field of an idle counts in that idle's totals at both ends. The model sends the credit ahead of the idle on the same wire.
- A port that trains drops everything it receives and returns no credit for the entries it flushes. Its peer restores its mirror to empty when it enters training.
- Packets cut by training are lost, not retransmitted. A cut packet ends as a bad tail at its next receiver or is dropped whole.
- The node output uses the head's class as its channel, so two packets that arrive on different channels and eject at one node share node channel 0 and are serialized by its ownership.
- The spine decides which presentation to use from the tail bits of its own youngest grants per input channel, not from the presentation.

The current runs confirm two more:

- With the spine's input register, three cycles of tails are needed. A variant that counts only the last two cycles (the allocator of the plan behind the new register) fails after 8 cycles with "allocator takes the wrong presented packet", so the after presentation is required.
- The epoch and echo keep stale training idles out after a fault or a single reset of each end, with a lost credit on the same link.

Counterexamples
---------------

Each trace below is a testbench case for the link partition and the spine. The first two were found in earlier runs, before the epochs.

.. list-table::
   :header-rows: 1

   * - trace
     - change
   * - Link 1 transmit end resets and sends a stage-1 idle. The receive end trains, and both exchange stage-1 and stage-2 idles. The transmit end comes up and sends the head of a packet, which reaches the receive end while that end has sent and received stage-2 idles but has not yet come up.
     - A port comes up in the cycle its condition holds, before it handles another phit from the wire.
   * - A credit on link 1 is lost. The receive end's idle shows the mismatch, and the transmit end retrains. Both ends exchange training idles, and the transmit end comes up and sends a head. The receive end is then reset while the transmit end's stage-2 idle is still on the wire, takes that stale idle as the peer's readiness, and the body of the cut packet would be taken as a new packet.
     - Training idles carry the sender's epoch and an echo, and only idles that echo the current epoch move a port on.
   * - The receive end of link 1 resets twice. After the first reset the transmit end retrains (its epoch steps, echo 0), both reach the second stage, and the transmit end comes up and sends the head of a packet. The receive end resets again and sends a stage-1 idle. With the epoch restarting at 0 after every core reset, the transmit end's stage-2 idle that echoed epoch 0, still on the wire ahead of the head, matched again, so the receive end entered the second stage and the head arrived there and was dropped.
     - A core reset keeps the epoch and steps it as the reset ends, and only the configuration reset clears it (rtr_link_train). The committed run allows two resets per end and passes (1,529,352 states, 83 s, liveness proved).

The case can reach a port only if the reset, the flush and the delay measurement together take less
than the link's round trip, which the reset sequencer's settle time makes unlikely, but nothing in the
interface forbids it.

What the models leave out
-------------------------

Both models were cut down until they finish inside the limit. These are the cuts and the larger runs that did not finish:

- Faults occur only on link 1, at most two per run (two resets of one end, or one reset and one lost credit). Faults on links 0 and 1 together were explored in about 440 s (15.5 million states, no safety error), but the liveness proof did not finish, so that size is not part of ``make model``.
- Only two packets of 2 phits travel the ring. The deadlock freedom of the dateline channel is therefore not demonstrated at this size, and the model checks only that the channel change at the wrap link and its continuation on the next hop keep every packet whole.
- A reset of a whole router is modelled as a reset of one link end, and the other links of that router stay up. A reset takes no time, and the all-zero idles that a port sends while in reset are the stage-1 idles of epoch 0.
- The flush and the delay measurement are abstracted to one stage-1 idle sent, and ``sp_retrain`` and the phase adoption are not modelled. The epoch never wraps, because no port trains more than three times in a run.
- The idle totals are kept modulo 2 instead of 256 and only on link 1, which is exact for one lost credit. No phit is lost, so a mismatch of the phit totals is not reached. A lost phit would also break its packet, which only the packet CRC catches.
- The free list of the input buffer is abstracted to per-channel queues and a total count, so the one-owner rule of a buffer entry is checked as the bound on occupancy.
- The allocation model has no reserved phits, no node or configuration inputs, no input mask (``sp_slot_in_resv``), no link training, no close or discard requests (``sp_grant_drop``) and no early or cut tails, and every packet is 2 phits long. Credits return one per cycle over all outputs.
- Its two traffic sets are run apart. Three back-to-back packets on one channel are never mixed with contention from a second channel or input, and packets on channel 1 and from input 1 go only to output 0.
- The mirror's free bits are modelled from the exact occupancy, and the owner index that the design writes a cycle after the head grant (read only by the close logic) is not modelled. The crossbar stages after the read are not modelled either, and a phit reaches the downstream buffer when the partition reads it.
- The allocation model's liveness property (every packet delivered) was dropped. The full model with it ran past 300 s. The work-conservation check and the drain invariant stand in for it, and they do not show that delivery is always reachable.
- Neither model includes the slot table, the CRC itself, alignment, the phase adoption or configuration packets.

.. _Specification: spec.html
.. _Interface: interface.html
