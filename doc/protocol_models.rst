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
     - up to two per run, all on link 1: a reset of either end (at most twice per end) and the loss of one credit
   * - epoch
     - 4 bits, as in the design
   * - credit rule
     - 2 entries per credit in the short window and 1 in the long one, windows of any length

Routers 0 and 1 inject a packet at the node. The packet of router 0 passes through router 1 on channel 0 and the packet of router 1 takes the wrap link on the dateline channel, so both cross link 1. Routing, the dateline channel and the credit rule follow Interface_, sections "Routing" and "Credits". Both models apply the credit rule at their own scale, with 1 private entry per channel in place of 2 and a shared part of 2 entries. In the design a credit adds 4 entries to the allowance for its first 32 cycles and 1 entry until it is 128 cycles old. In the models it adds 2 entries while it is in the short window and 1 while it is only in the long one, so a credit is still worth more while it is recent. A channel's allowance is its private entry plus these, and it may use the shared part while that has room and the channel holds less than its allowance. One credit in the short window already opens the whole shared part, so a larger short weight would change nothing. Neither model has the credit return of a granted phit that the crossbar does not send, the crossbar's clear of its closed channels when an output trains, or the discard of a head routed back out of its own link. The bench runs input_cuts, cut_twice and turn_back cover these, and the models were run again for the credit rule without them.

The model contains:

- the credit mirror of every sender and the per-channel queues of every receiver;
- the credit rule of every sender, with its counts of the credits in the short window and of those that left it but are still in the long one;
- ownership of every output channel from head to tail, for link outputs and the node output;
- two-sided training after a reset of either end, with the epoch and echo of every training idle and the flush of the receiver's queues;
- the close of a partly forwarded packet with a bad tail when its input link trains, and the close of a partly ejected packet at the node;
- the discard of a cut packet's remaining phits, with their credits returned (``sp_grant_drop``), when its output link trains;
- the drop at the node source of the rest of a packet whose output link trains;
- the idle totals of phits sent and credits returned, kept modulo 2 per channel on link 1, and the retrain that follows a mismatch.

A message that a state does not expect is an error. The model reports a phit for a full buffer, a phit that does not continue its packet (a body without a head, a second head, a phit out of order), a credit for an empty channel, a phit or a credit that arrives at a port in the second stage of training, and an idle whose totals differ when no credit has been lost.

Credit windows
~~~~~~~~~~~~~~

The link model has no clock, so it cannot count the credits of the last 32 or 128 cycles. Each credit that a sender receives enters the short window instead and raises the allowance by 2. One rule lets a credit leave the short window at any time, which drops its weight to 1, and a second rule lets it leave the long window later, after which it counts for nothing. The model therefore holds every pair of window lengths, the short one first, and every timing of the credits, so its results do not depend on the lengths.

The count of the short window stops at 1 and that of the long window at 2. A channel never holds more than its private entry and the shared part, 3 entries, so an allowance of 3 allows every send that the shared part allows, and one credit in the short window or two in the long one give it. A credit past a count would only keep a full allowance full for longer. With unbounded counts, too, a full allowance can fall only to 2 (one credit in the long window and none in the short one) and then to 1, and a credit can stay in a window as long as the model likes, so the bounded counts reach every sequence of allowances that unbounded ones reach.

Credits are counted only on link 1. Links 0 and 2 carry one packet of 2 phits on each channel, so the first credit that their sender receives is for the head, and the tail then takes the private entry. A run that counts credits on every link and checks that no sender on link 0 or 2 goes past its private entry found no error in 14,661,334 states. That run leaves out the liveness proof.

The counts are kept when a port trains. Every credit can leave both windows before the port comes up, so the model covers a sender that clears its counts on training as well as one that keeps them.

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
     - liveness: with the credit rule in force, all packets can drain, all ends come up, every mirror returns to zero, and without a fault every packet is delivered

Cover statements make the run fail unless each of these is reached: the discard of a cut packet at a link input, the close of a partly forwarded packet by a bad tail, the close at the node, the drop at the node source, a phit dropped in training, a credit-total mismatch that retrains the link, a stage-2 idle ignored while up, a training idle whose echo does not match, a shared entry that the window allows, one that only a credit in the short window allows, a phit withheld by the window both at a link input and at the node source, and a phit withheld at a link input after its credits left the short window, which the same credits would allow at the short weight.

A channel always keeps its private entry, and its credit comes back once the phit in it moves on, so a phit that the window withholds waits but never blocks for good. The liveness proof confirms this.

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
     - input 0 sends 2 packets on channel 0 and 1 on channel 1, input 1 sends 1 on channel 0; the second has any route but output 1, channel 1, the other two go to output 0 on either channel (12 start states); the partition holds up to 2 phits per channel; output 0 can be masked
   * - packet length
     - 2 phits
   * - downstream buffer
     - 4 entries, 1 private per channel
   * - credits
     - at most one a cycle, for the lowest-numbered occupied output channel
   * - credit rule
     - short window of 3 cycles at 2 entries per credit, long window of 4 cycles at 1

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
   * - ``credit_history``
     - spine
     - the output channel whose credit reached the mirror in each of the last 4 cycles
   * - ``held``, ``receiving``
     - downstream
     - occupancy and the packet in progress on each output channel

The cycle relations are those of the design. A grant decided in cycle c is in G in cycle c+1, in the partition's grant register in c+2, where it reads the phit, and in the partition's presentation in c+3. The spine registers the presentation, so the allocator sees that grant in cycle c+4. In cycle c the allocator therefore counts the tails it granted in cycles c-1 to c-3 and takes a head from the head, next or after presentation for zero, one or two such tails. An arrival written in cycle a is reported and presented in a+1, registered in the spine in a+2 and counted from a+3, so the presentation never lags the count. A returned credit passes the spine's input register and reaches the mirror a cycle later. It counts at the short weight for the 3 cycles that follow and at the long weight in the fourth, so the mirror and the windows see it in the same cycle. A credit can first be used 4 cycles after the grant that charged it, so, as in the design, the short window is shorter than the round trip and the long window is at least one round trip long. A credit is recorded only if its channel's occupancy and the phits still to be granted to it can reach a grant beyond the private entry, because only such a grant reads the windows. A run that records every credit found no error and reached every cover in 4,028,291 states. Each input picks one of its requesting channels by its round-robin arbiter, and each output's round-robin arbiter grants one of the inputs that picked it. The reserved-slot mask is the only stall that the environment imposes. No bypass is modelled, because the specification states none. A phit that the credit rule withholds is not grantable, so the work-conservation check does not count it.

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
     - the mirror equals downstream occupancy plus the credit in the spine's register plus the grants in flight, downstream never overflows, and an output channel holds at most its private entry and 2 entries for each credit that has come home, the model's form of the bound of 2 + 4 c in Interface_, section "Credits"
   * - deadlock
     - the allocator never spends a cycle without a grant while some input channel has a phit that the credit rule allows, and a drained router holds no credit and no channel

Cover statements require a head taken from the after presentation, both channels of one input requesting, two inputs requesting one output, a head waiting for an owned channel, a phit waiting because the shared part is full, and a masked output. Five more cover the credit rule: a shared entry that the windows allow, one that only a credit in the short window allows, one that they withhold, one withheld after credits left the short window, which they would allow at the short weight, and one withheld after credits left both windows, which they would allow in the long window.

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
     - 1,786,672
     - 8,860,467
     - 64 s
     - no error, liveness proved, every cover reached
   * - alloc
     - 2,451,057
     - 15,253,991
     - 123 s
     - no error, every cover reached

Times are for 4 verifier threads on a shared 15-core machine with a load average between 7 and 12. The link model had 1,529,352 states before the credit rule. The contention traffic makes up all but 12,861 of the allocation model's states, so it is the set to cut further if the model times out.

Decisions
---------

The interface left these points open when the models were first written, and the models fixed them. The design follows each of them:

- A credit carried in the credit field of an idle counts in that idle's totals at both ends. The model sends the credit ahead of the idle on the same wire.
- A port that trains drops everything it receives and returns no credit for the entries it flushes. Its peer restores its mirror to empty when it enters training.
- Packets cut by training are lost, not retransmitted. A cut packet ends as a bad tail at its next receiver or is dropped whole.
- The node output uses the head's class as its channel, so two packets that arrive on different channels and eject at one node share node channel 0 and are serialized by its ownership.
- The spine decides which presentation to use from the tail bits of its own youngest grants per input channel, not from the presentation.

The current runs confirm two more:

- With the spine's input register, three cycles of tails are needed. A variant that counts only the last two cycles (the allocator of the plan behind the new register) fails in its 12th cycle with "allocator takes the wrong presented packet", so the after presentation is required.
- The epoch and echo keep stale training idles out after a fault or a single reset of each end, with a lost credit on the same link.

The credit rule needed two choices at the models' scale. A 2-phit packet does not fit in one private entry, so the tail of a packet on an output channel without recent credits waits for its head's credit. With a short window of 2 cycles and a long one of 3, 4 or 5, the one-channel traffic never granted two tails of one input channel within three cycles, and the after presentation was never used. The allocation model therefore runs a short window of 3 cycles, with which it is used. A long window of 5 cycles also passes, in 3,511,828 states and 176 s, but the model keeps 4 to stay well inside the limit.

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
     - A core reset keeps the epoch and steps it as the reset ends, and only the configuration reset clears it (rtr_link_train). The run in Results allows two resets per end and passes.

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
- The contention traffic leaves out the second packet's route to output 1, channel 1. No other packet uses output 1, so that route is the route to output 1, channel 0 with its channels renamed.
- The mirror's free bits are modelled from the exact occupancy, and the owner index that the design writes a cycle after the head grant (read only by the close logic) is not modelled. The crossbar stages after the read are not modelled either, and a phit reaches the downstream buffer when the partition reads it.
- The allocation model's liveness property (every packet delivered) was dropped. The full model with it ran past 300 s. The work-conservation check and the drain invariant stand in for it, and they do not show that delivery is always reachable.
- Both models run the credit rule with one private entry per channel, a shared part of 2 entries and 2 and 1 entries per credit in the short and long windows, not with the design's 4 and 1 entries per credit. The link model leaves the window lengths open, and the allocation model uses 3 and 4 cycles in place of 32 and 128.
- Neither model has the node port's credit loop, with its base of 4 entries and one window of 16 cycles at 1 entry per credit. The link model's node source sends straight onto a link channel under the link rule, so a base larger than the private part is not modelled.
- Neither model shows that a stream reaches and keeps one phit per cycle under the rule (Specification_, section "Input buffer and PHY latency").
- Neither model includes the slot table, the CRC itself, alignment, the phase adoption or configuration packets.

.. _Specification: spec.html
.. _Interface: interface.html
