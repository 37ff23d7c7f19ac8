gardena-rtr specification
=========================

gardena-rtr is the router of the node chip's 4D torus. It has eight link ports, one for each direction
of x, y, z and t, and one node port. Every port carries one 136-bit phit per cycle in each direction,
made of 128 payload bits and an 8-bit control byte. A link runs 8 lanes at 17 Gb/s, so the core clock
is the lane rate divided by 17, which is 1.0 GHz, and the nine ports together move 1.152 Tb/s of
payload.

You build the router in ASAP7 at two levels. The link partition ``rtr_link`` is hardened once and placed
eight times. The top, ``gardena_rtr``, holds the spine (``rtr_spine``), the PLL (``gardena_pll``,
instance ``u_pll``) and the eight partitions ``u_link_xp`` to ``u_link_tn``. The router was planned
at about 210,000 placed cells, with 32 SRAM macros and one PLL, and the sizes measured so far are
given under Budgets_. Pins, encodings and registers are specified in Interface_, and what the chip
team needs is in `Integration notes`_.


Traffic
-------

Best-effort traffic
~~~~~~~~~~~~~~~~~~~

Best-effort traffic is carried as wormhole packets of two or more phits on ``NUM_VC`` virtual channels.
``NUM_VC`` is a package constant, planned at 4 and accepted from 2 to 6, and it is the parameter that
moves the design's size most. The design works at every value in that range and is built at 2, the
value that comes nearest to the partition's cell budget (section "Cells and macros"). Throughput stays
one phit per port per cycle at any value. Channel
``NUM_VC-1`` is the dateline channel of the torus rings. A packet moves onto it when it takes a ring's
wrap link and stays on it until it changes dimension. Routing is minimal and dimension-ordered in the
order x, y, z, t, with ties broken toward plus. The node output has ``NUM_VC`` channels as well. The
routing function and the channel rule are given in Interface_, section "Routing".

Every packet ends with a CRC-32 in its tail. The receiving partition checks it per channel and the
transmitting partition regenerates it. The CRC covers the payload only, so a good packet leaves with the
CRC it arrived with. A packet that failed its check leaves a link with its regenerated CRC inverted,
which makes it fail again at every later hop, and each partition that receives it counts it. Toward the
node no CRC is regenerated. A packet that failed its check keeps the CRC it arrived with, so it fails
the node's check exactly as it failed the partition's.

Each input buffer is a pool of 128 entries in which every channel has two private entries and shares
the rest. The sender mirrors the receiver's occupancy per channel from the phits it sent and the
credits that came back, so it knows when a channel may use the shared part. A channel takes shared
entries only by the credits it received in the last 32 and 128 cycles, so a packet that waits on an
idle channel keeps to its private entries, and a channel whose stream stops keeps what was on its way.
The rest of the pool stays with the channels that move. One credit returns for each phit read from the
buffer, in the credit field of any phit going the other way. A phit that
arrives for a full buffer is dropped and counted, and the link trains again.

Reserved traffic
~~~~~~~~~~~~~~~~

A compiled schedule reserves link cycles for bulk transfers. The schedule repeats every frame of 2 to
256 slots (always an even number), and one slot carries one phit. Each partition holds the schedule of
its input link in a slot table, one 256x32 single-port SRAM. A word holds the entries of two
consecutive slots, so the table is read every second cycle and the other cycles are free for
configuration writes. Address bit 7 selects the active or the shadow half.

An entry holds a reserved flag and up to three connections. Connections share a slot only when the
schedule compiler has found them mutually exclusive, as in the reference paper "Automated derivation of
NoC Communication Specifications from Application Constraints", section IV.D, so at most one of them
sends in any frame. Each connection names its output and the select that the phit must carry at the
next hop. A reserved phit names its connection in its select field, and the output stage replaces that
field with the next-hop select. A reserved phit from the node names its output link in the select
field and brings its next-hop select on ``node_in_next``.

The switch allocator never gives best-effort traffic an input or an output that the schedule reserves
in that cycle, whether or not the reserved phit comes. It reads the partitions' slot entries four
cycles ahead. A reserved phit therefore preempts best-effort traffic phit by phit, a best-effort packet
goes on in the next free cycle, and reserved phits meet no contention. Reserved phits carry no link CRC
and are protected end to end.

A reserved phit that arrives in an unreserved slot, or for an empty connection, is dropped before P1
and counted. If two inputs deliver reserved phits for one output in one cycle, the lower-numbered input
wins and the other phit is dropped and counted.

The slot tables hold arbitrary data after power-up, and such data could mask inputs and outputs and
block best-effort traffic, configuration packets included. A schedule-valid bit, cleared by ``rst_n``,
therefore marks every slot unreserved until the first commit swaps in a half that you have written.
Reserved phits that arrive before then are dropped and counted. Leave the node output unreserved in at
least one slot of the frame, or no configuration packet can reach the decoder.

Configuration
~~~~~~~~~~~~~

Configuration packets are best-effort packets of at most four phits with the configuration flag set.
They route like any other packet. At the node output the spine diverts them to its configuration
decoder instead of the node. The decoder holds each packet whole and applies its commands only if the
CRC passes, and it returns the node-output credit of every phit as the phit arrives. Route lookup marks a head
that is bound for the decoder (port 9 on the partition's pins), so that while more than 4 phits wait in
the decoder only such heads are held and the node's own packets go on. Commands write the routing
registers, the PLL divider, the phase link, the frame length and the shadow half of each slot table,
and they read any register. Each read is answered by a reply packet on the node output. Replies carry
the configuration flag too, and they are never diverted.

You change the schedule by writing the shadow halves and the FRAME register and then writing COMMIT.
The decoder arms the commit only when every partition's table write queue is empty. At the next frame
start every partition swaps its halves in the same cycle, and the new frame length takes effect. From
the moment the decoder accepts the commit until the swap, it holds every later table, FRAME and COMMIT
write. Without this hold, a write in that window would land in the half that is about to become active
and change it partly before and partly after the swap.


Link training and slot phase
----------------------------

Training
~~~~~~~~

A link trains after any reset at either end. While it trains, a port sends training idles, drops
everything it receives, and flushes its buffer, lists and credit state for that link. The spine
releases every output channel toward the link, in the allocator and in the crossbar alike, and clears
its counts for the link's input. Both ends
come out of training with empty buffers and full credits.

A port starts training in these cases:

- while its core reset is asserted, and after it ends
- when it receives a first-stage training idle while the link is up
- after a buffer-full drop or an idle-total mismatch
- while the spine asserts ``sp_retrain``, after a PHASE write and while an adoption of the phase is
  pending (section "Slot phase")

Every training idle carries its stage, the sender's epoch and an echo (Interface_, section "Idle
phits"). A port steps its 4-bit epoch once each time it begins to train, however long the cause
lasts, so a level on ``sp_retrain`` steps it once. The echo is the epoch of the last training idle
received from the peer, except that a second-stage idle received while the link is up is not echoed.
A core reset keeps the epoch and steps it as the reset ends, and only the configuration reset clears
it. An echo equal to the port's own epoch therefore shows that the peer has seen this training, and
idles left in flight from an older training never match it, even across a short core reset.

In the first stage a port flushes and sends first-stage idles. It moves to the second stage when its
flush is done, it has measured its alignment delay in this training, and it has received a training
idle of either stage whose echo equals its epoch. In the second stage it sends second-stage idles, and
the link is up once the port receives a second-stage idle whose echo equals its epoch. A
second-stage idle received while the link is up is left over from the peer's training and is
ignored. The second stage exists because a port that resets while its peer is already waiting must
still see a training idle from that peer, and an ordinary idle would not tell it that the peer has
flushed.

The named phase link has one more condition. After a core reset it stays in the first stage until
``sp_retrain`` has been asserted, so it cannot come up before the router has adopted its phase from
it.

Training cuts packets at both ends. When an input link trains while one of its packets is partly
forwarded, the output carries that packet's phits up to the first granted phit that does not arrive,
and in its place the spine sends a tail marked bad. Nothing is sent for that channel's later grants,
so no phit is repeated and no phit of another input appears in the packet. Toward a link the bad tail
leaves with an inverted CRC. Toward the node the close tail carries an all-zero payload, so its CRC
field is zero, and the node also sees that the packet is shorter than its head's length. If the
missing phit was the head, nothing is sent at all, because the packet never started at that output.
A granted phit that is not sent returns its credit to the output's mirror, and the bad tail keeps the
credit of the grant it replaces, so the output channel keeps its whole capacity after any number of
cuts.

When an output link trains, every input channel whose packet was going to it enters a discard state.
The spine grants the packet's remaining phits through its tail with drop set, which frees their
entries and returns their credits without sending them. Without the discard state, the rest of the cut
packet would leave as a new packet on the next output channel, and since the transmitter regenerates
the CRC it would leave with a valid CRC.

Credit errors
~~~~~~~~~~~~~

A bit error in a credit field can invent or destroy a credit, and a destroyed credit would be lost for
good. Every ordinary idle therefore carries, for each channel, the number of phits sent on it and of
credits returned for it, modulo 256, under a CRC-32. The credit that the idle itself carries is
included. The receiver compares them with its own counts of phits and credits received, the idle's own
credit included. A mismatch in an idle whose CRC is good retrains the link and is counted, and
training restores full credits. A link that runs at full load without a single idle is checked at its
next idle.

The control byte itself has no protection. A bit error in a kind, select or credit field is caught
only by the packet CRC or the idle totals, after it has acted. The length field of a head also acts
before the tail's CRC is checked, so a corrupted length misleads the allocator for that packet. The
partition keeps the allocator in step with the buffer whatever the length says. It presents a packet
whose tail comes early with the phits that arrived, and it cuts a packet whose tail has not come at its
length with a bad tail there (Interface_, section "Head and tail"). The unprotected control byte and
the early action of the length stay listed as limitations.

Slot phase
~~~~~~~~~~

Every transmitter, the node output included, sends a frame marker in the credit field of the phit
that leaves in its slot 0, unless a credit is waiting, which then takes the field. The router takes
its slot phase from the markers of one link, which the PHASE register names. After ``rst_n`` no link is
named and the slot counter runs free over the frame.

Incoming links reach the router up to 10 cycles apart. Each partition's alignment buffer delays its
link so that the link's markers leave the buffer in the router's own slot-0 cycle. A reserved phit
therefore keeps its slot number from hop to hop. The named link is delayed by D cycles, set in the
PHASE register, and the router's slot 0 follows that link's markers by this delay. Every link, the
named one included, measures its delay from the first marker of each training. A link whose delay
lies in the buffer's range of 0 to 15 cycles is aligned, except that the named link is aligned only if
its measured delay equals D. A link that is not aligned carries best-effort traffic only, at delay 0,
or D for the named link, and reserved phits on it are dropped and counted. A link that is not aligned
stays up, and nothing retrains it for that reason.

D is what lets one buffer serve every choice of named link. If link i's markers reach the alignment
buffer in cycle a(i) and link n is named, link i needs the delay d(i) = D + a(n) - a(i), which must lie
between 0 and 15. A fixed D fails for some choice of n. With D = 0, for example, every link that
arrives after the named one would need a negative delay. You set D = max a(i) - a(n), the named link's
lag behind the latest link, so that d(i) = max a(i) - a(i), which lies between 0 and 10 for links at
most 10 cycles apart. D therefore ranges over 0 to 10.

The router adopts its phase, setting its slot counter from the named link's markers, after every core
reset and after every PHASE write. A marker that the named partition reports on ``sp_marker`` in cycle
m leaves its alignment buffer in cycle m + 1 + D, and the spine loads its counter on that basis. From
the PHASE write, or from the end of the core reset when PHASE is enabled, until the adopted phase
reaches the slot broadcast, the spine holds ``sp_retrain`` at 1, which keeps every link in training.
No link can then measure its delay against the old phase. A partition ignores markers for 8 cycles
after its training begins, the time the new slot numbers take to reach its delay measurement, and a
link whose marker falls in that window measures at its next marker. If the named link delivers no
marker for 1,024 cycles while an adoption is pending, the spine releases ``sp_retrain``, counts the
event (Interface_, section "Global registers"), and the links train against the free-running counter.

At other times the counter runs free over the frame length. When the named link trains on its own, the
counter keeps its phase, and the link is aligned again only if its markers come back at delay D.

The node port has no alignment buffer and no training. Its output carries frame markers like a link,
in the same cycle M as the link outputs, and the node times its reserved phits by them (Interface_,
section "Slot timing").

The link protocol described here, with training, credits, idle totals and the discard of cut
packets, is model-checked. What the models cover is described in `Protocol models`_ and their results
under `Protocol model results`_.


Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - level
     - unit
     - contents
   * - rtr_link
     - ``rtr_link_align``
     - receive pin register, 16-entry alignment buffer in flip-flops, training, marker detection and
       delay measurement
   * - rtr_link
     - ``rtr_link_crc_check``
     - per-channel CRC-32 check, credit and marker decode, idle-total check
   * - rtr_link
     - ``rtr_link_route``
     - head decode, dimension-ordered route, output channel, routing registers
   * - rtr_link
     - ``rtr_link_slot``
     - slot table, look-ahead reads, shadow write queue, swap
   * - rtr_link
     - ``rtr_link_inbuf``
     - input buffer in three 128x64 two-port SRAMs, shared pool with per-channel lists, arrival
       reports, head, next and after routes, credit return
   * - rtr_link
     - ``rtr_link_tx``
     - per-channel CRC regeneration, select rewrite, credit, marker and idle-total insertion, transmit
       register
   * - rtr_spine
     - ``rtr_spine_alloc``
     - input registers for every signal from the partitions, per-input-channel phit counts, output
       arbiters with slot masking, output channel ownership, downstream credit mirrors, discard and
       close when a link trains
   * - rtr_spine
     - ``rtr_spine_xbar_row``
     - output multiplexers and S1 registers of one partition row, reserved conflicts, credit returns for
       granted phits that are not sent
   * - rtr_spine
     - ``rtr_spine_node``
     - node pin registers, injection pool in flip-flops, reserved delay line, ejection stage,
       diversion of configuration packets
   * - rtr_spine
     - ``rtr_spine_cfg``
     - configuration decoder, global registers, partition bus, reply source, commit, slot counter
   * - rtr_spine
     - ``rtr_spine_reset``
     - reset and PLL sequencer in the reference domain, reset synchronizers, equal-depth reset
       pipelines

Allocation is exact, so an input can move one phit every cycle. The partition reports each phit it
writes into its buffer (channel and tail) and presents, for each channel, the route and length of the
packet at the head of its queue, of the packet behind it, and of the packet after that. The spine
keeps each input channel's phit count, grants a named input channel to an output, owns output channels
from head to tail, and mirrors downstream credits. The allocator has ten inputs. Inputs 0 to 7 are the
partitions, input 8 is the node's injection pool and input 9 is the configuration reply source, and
the last two behave toward the allocator exactly like a partition.

The spine registers every signal from the partitions, the node pool and the reply source once before
the allocator, which sits at the middle of the spine. A path from a far row's pins through two
arbiters cannot close in one cycle, and with the input register the allocator's one-cycle loop
(channel state, readiness, input and output arbitration, grant) uses spine registers only. The
allocator then sees each presentation one cycle late, when up to two of its own granted tails are not
yet reflected in it. It counts the tails among its youngest grants of each input channel and uses the
head, next or after presentation accordingly. A best-effort phit therefore waits one cycle more
between its arrival and its grant, and a returned credit reaches the mirror one cycle later. The
cycle counts at the pins do not change.

The crossbar is distributed. The input buses run the length of the spine, and each row's output
multiplexers sit in the spine beside that row. The table below gives the cycle in which each register
holds the phit.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - best-effort phit
     - reserved phit
   * - 0
     - output arbiter in the spine
     - leaves the alignment buffer (A)
   * - 1
     - spine grant register (G)
     - partition output register (P1)
   * - 2
     - grant register at the partition's inner edge
     - spine row register (S1)
   * - 3
     - SRAM read, which frees the entry
     - output partition's inner register (P2)
   * - 4
     - partition output register (P1)
     - transmit register at the pin (P3)
   * - 5
     - spine row register (S1), credit in the transmit register at the latest
     -
   * - 6
     - output partition's inner register (P2)
     -
   * - 7
     - transmit register at the pin (P3)
     -

A reserved phit takes 4 cycles from leaving the alignment buffer to its transmit pin, for every port
pair, against the bound of 7. The node port's paths are given the same count by delay stages, so a
reserved phit from the node is at P1 four cycles after it enters the node pin register, and a reserved
phit to the node reaches ``node_out_phit`` 4 cycles after A, through one stage between S1 and the
node pin register. If the spine bus needs a second register, it goes into every path alike. A credit
is in the transmit register 2 cycles after the read that frees its entry, against the bound of 4.

For a reserved phit at A in cycle 0, the partition presents the slot look-ahead in cycle -4, five
cycles before P1. The spine registers it in cycle -3, and the output arbiters use it in that cycle, so
no best-effort phit granted then reaches that input's P1 or that output's S1. ``sp_slot`` names the
slot 8 cycles before it leaves A, which leaves the partition 4 cycles to read its table. The
allocation pipeline is model-checked together with the link protocol (`Protocol models`_).

Input buffer and PHY latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A single channel must run at one phit per cycle, as every packet on a wrap link does, so its credit
round trip must fit in what one channel can hold. A channel can hold its own two private entries and
the whole shared pool, C = 128 - 2 (``NUM_VC`` - 1) entries, while its credits come back. The round
trip runs from the grant that charges an entry in the sender's mirror to the grant that reuses the
returned credit.

.. list-table::
   :header-rows: 1
   :widths: 62 14 24

   * - step
     - cycles
     - source
   * - sender's grant register to its transmit register
     - 6
     - cycle table
   * - transmit register to the receiver's pin register (PHY and wire)
     - L
     - derived here
   * - pin register to leaving the alignment buffer, at the largest delay
     - 1 + 15
     - Interface_
   * - leaving the alignment buffer to the receiver's grant register, through the spine's input
       register
     - 4
     - estimate
   * - grant register to the credit in the receiver's transmit register
     - 4
     - bound in the cycle table
   * - transmit register to the sender's pin register
     - L
     - derived here
   * - pin register to leaving the alignment buffer, at the largest delay
     - 1 + 15
     - Interface_
   * - leaving the alignment buffer to a grant that uses the credit, through the spine's input
       register
     - 5
     - estimate

The round trip is 51 + 2 L cycles, and it must not exceed C.

.. list-table::
   :header-rows: 1

   * - ``NUM_VC``
     - C (entries)
     - largest L (cycles)
   * - 2
     - 126
     - 37
   * - 4
     - 122
     - 35
   * - 6
     - 118
     - 33

At the ``NUM_VC`` of 2 that is built, the PHY latency allowed is 37 cycles (37 ns) each way, and over
the whole ``NUM_VC`` range it is 33 cycles. L counts from the transmit register to the neighbour's
receive pin register, so a direct wire counts 1. The links in the testbench run at 34 cycles, inside
the bound of the built design. The two estimated steps come from the RTL's pipeline, and you update
this table when they are measured.

A channel goes past its two private entries only by the credits it received lately (Interface_,
section "Credits"): its allowance is 2 + 3 s + r, where s counts its credits of the last 32 cycles and
r those of the last 128. A channel that moves at f phits per cycle has s = 32 f and r = 128 f, so its
allowance of 2 + 224 f covers the f (51 + 2 L) phits that it has in flight at every L of the table.
The long window alone covers them, and it is at least one round trip long, so a gap in a channel's
credits that its own sending caused a round trip earlier never stops it again, and a stream settles at
one phit per cycle.

A stream that starts on an idle channel sends its 2 private phits and waits one round trip for their
credits. Its allowance then rises to 10, and each later round trip roughly doubles what it sends: the
credits of a round come back in a burst, the short window lets the stream run on for up to 32 cycles
after them, and the long window keeps what it has reached. At a round trip of 119 cycles (L = 34) the
stream runs at one phit per cycle from 729 cycles after its first phit, about six round trips, and
from 900 cycles at 125. These figures come from the testbench's model of the rule (``rule_ramp``),
which ``check_started_stream`` uses as its bound.

A channel that waited without moving, with no credit in the 128 cycles before its packet's head,
holds only its 2 private entries, so a moving channel keeps the C entries of the table beside any
number of such channels. A channel whose packet stops after its first c phits left the buffer holds at
most 2 + 4 c entries, 10 when c is 2, which is what an output lets out toward a peer that returns no
credit. A channel that was streaming when its packet, or the packet right behind it, stopped keeps
what was on its way, since the credits it received still count and no sender can know that the next
packet will wait. Streaming at f, it keeps the f R phits of a round trip of R cycles and adds what it
sends while its allowance falls, at most 32 f while the short window empties and a few more while the
long one does. In the testbench's ``stopped_stream`` run (f = 0.5, L = 12 and 15) it holds 43 and 44
entries, and the moving channel keeps one phit per cycle.

A moving channel therefore keeps one phit per cycle only while its round trip fits in the entries that
such stopped channels leave. Several of them can hold most of the buffer, and the port then runs far
below one phit per cycle.

The node port is credited the same way in each direction, the router's injection pool toward the node
and the node's receive buffer toward the router, with 14 + 4 ``NUM_VC`` entries (22 at ``NUM_VC`` 2,
38 at 6) and an allowance of 4 + r, where r counts the credits of the last 16 cycles. The base of 4
lets a configuration packet of up to four phits reach the decoder without waiting for a credit. A
channel that streams at one phit per cycle may hold 20 entries, against a node round trip of 11
cycles with a node that returns each credit in the cycle after its phit: the
grant, 7 cycles to ``node_out_phit``, the node's credit on the pins a cycle later, the node pin
register, the spine's input register, and the mirror's free bits registered for the next grant. A
channel that stops after streaming at half rate or less holds at most 9 entries, and every other
channel at most 4 without credits, so the moving channel keeps 14 + 4 ``NUM_VC`` - 9 - 4 (``NUM_VC`` - 2)
= 13 entries. If the node's own latency makes the round trip 20 cycles or longer, the node must
spread a stream over two channels to keep one phit per cycle. The node port's window empties in any
gap of 16 cycles in a channel's credits, so a stream that reaches the node port with gaps from a link
still ramping starts again from 4 entries after each gap and ramps more slowly than a link stream.

Latency model and slot table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot table follows the table format of the reference paper "Automated derivation of NoC
Communication Specifications from Application Constraints", section IV.A, with one phit a slot, and the
mutual exclusion of section IV.D. The schedule compiler bounds a connection's latency with the model of
section IV.A, which adds the wait for the connection's slots in the frame, one cycle per phit, and a
fixed delay per hop. Because every aligned link keeps the slot number, a connection uses the same slot
on every link of its path. The fixed delay of a hop over link l, from A at one router to A at the next,
is

  H(l) = 4 + L(l) + 1 + d(l) cycles,

where L(l) is the link's PHY latency as defined above and d(l) its alignment delay at the receiving
router. A reserved phit from the node is at A three cycles after it enters the node pin register, and
a reserved phit to the node reaches ``node_out_phit`` 4 cycles after A.


Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 24

   * - clock
     - source
     - period
     - modes
   * - ``clk_core``
     - PLL output ``u_pll/CLKOUT`` (partition: port ``clk``)
     - 1.0 ns
     - func
   * - ``clk_ref``
     - port ``ref_clk``
     - 10.0 ns
     - func
   * - ``clk_test``
     - port ``test_clk``, through the PLL bypass (partition: port ``clk``)
     - 5.0 ns
     - shift

The reference clock is asynchronous to the core clock. The PLL (``gardena_pll``) has ``REFCLK``,
``BYPCLK``, ``BYPASS``, ``DIV[5:0]``, ``CLKOUT`` and ``LOCK`` on its north side and the supply pins
``VDDPLL`` and ``VSSPLL``. ``BYPCLK`` is ``ref_clk``, or ``test_clk`` in ``test_mode``, through a clock
multiplexer wrapper, and the reference-domain registers are clocked the same way. The core clock is
``DIV`` times the reference, and the default divider of 10 gives 1.0 GHz from 100 MHz.

A divider write starts a sequencer in the reference domain. It holds the core in reset, sets bypass,
changes the divider, waits for lock and a settling count, clears bypass and releases the reset. The
divider thus changes only in bypass, and bypass changes only while the core is in reset, so both PLL
inputs are static for timing. ``BYPASS`` is also forced by ``test_mode``. While the sequencer runs, the
core clock is ``ref_clk`` at 100 MHz.

The PHYs and the node need a clock to time their phits against. Each partition forwards its clock on
``link_clk_out``, which leaves the top as ``clk_out_xp`` to ``clk_out_tn``, and the spine forwards
``clk_out_node``. Each forwarded clock is tapped from the clock tree with its insertion matched to the
registers of its port, so its edge at the pin coincides with the mean clock arrival at those registers.
The 400 ps and 500 ps port budgets, which count from that mean arrival, then hold against the forwarded
clocks. The timing that the chip team sees is given in `Integration notes`_.

Resets
~~~~~~

``rst_n`` is asynchronous. The reference domain synchronizes it and ``LOCK``, and it releases the core
reset a fixed number of reference cycles after lock. The core domain synchronizes that release and
distributes two synchronous resets through pipelines of equal depth to the spine and to every
partition. The configuration reset comes from ``rst_n`` only. The core reset comes from ``rst_n``, from
loss of lock and from the divider sequencer. In ``test_mode`` the synchronizers are bypassed.

The configuration state is reset by ``rst_n`` only. It holds COORD, RING, PHASE, the active and shadow
frame lengths, the PLL divider, the active half and the schedule-valid bit. The slot tables are SRAMs
and are never reset. Every other register of the core domain is core state.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - event
     - effect
   * - ``rst_n``
     - Resets everything. The PLL starts again in bypass with the default divider, no link is named, the
       schedule is not valid and the slot counter runs free. Every link trains once the core reset ends.
   * - loss of lock
     - Resets the core domain alone until the PLL locks again and the settling count has passed. The
       configuration state is kept.
   * - divider write
     - Resets the core domain alone for the whole change, as above, and the core then runs at the new
       frequency.
   * - peer reset
     - The link to that peer trains. The rest of the router runs on.

A reset of the core domain alone returns every core register to its reset value. This clears the
buffers, lists and queues, the credit mirrors, channel ownership, the decoder's packet FIFO, the table
write queues, a commit that was accepted but has not swapped, and every counter. Table writes that
were queued are lost, so you check STATUS after such a reset and write the tables again if a commit was
pending. The configuration state and the table contents survive, so once every link has trained and
the counter has adopted its phase from the named link again, reserved phits keep their slots.

The reference domain has no reset of its own. Only ``rst_n`` resets it, and with it everything else.

No port accepts a phit or returns a credit while the logic behind it is in reset. The links send
training idles then, and the node output sends training idles until the core reset ends, which tells
the node to restore its credits (Interface_, section "Reset at the pins").

Modes and test
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In shift, ``test_mode`` and ``scan_en`` are 1, and ``clk_test``
reaches every register through the PLL bypass at 200 MHz. Capture uses the functional constraints.
Full scan uses SDFH flip-flops in 4 chains in each partition and 4 in the spine, 36 in all. Only the
asynchronous stages of the reset synchronizers stay off the chains. Clock gates are ICG cells behind a
wrapper, with their test enable on ``scan_en``.


Floorplan
---------

The die is a tall rectangle. Four partitions stand on each side of a vertical spine, with the rows
holding, from north to south, the t, z, y and x pairs. East partitions (plus links) are placed R0 and
west partitions (minus links) MY, so each pair mirrors about the spine. Every partition has its link
pins on its outer edge, toward the PHYs at the die's east and west edges, and its ``sp_`` pins on its
inner edge. An 8 um strip between each partition and the die edge holds the port buffers. The PLL sits
at the south end of the spine, and the node port enters beside it on the south edge.

Data flows across a partition from the outer edge to the inner edge. The alignment buffer, the CRC
check and the transmit register sit along the outer edge. The three buffer SRAMs stand side by side
against the north edge with their pins facing the inner edge, where their read data leaves. The slot
table stands against the south edge near the inner edge. The arrival, route, grant and crossbar
registers line the inner edge.

Main sizes
~~~~~~~~~~

The partition's figures below come from the first synthesis and placement of ``rtr_link`` in the
flow, at ``NUM_VC`` 2 and the slow corner. Its flip-flops were not yet scan flip-flops, so scan
insertion will add area to these figures. The top's figures are derived from the partition's and stay
estimates until the top is placed.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - size
     - value
     - derivation
   * - SRAM area in a partition
     - 1,194 um2
     - three fakeregfile_128x64 at 8.36 x 33.6 um and one fakeram7_256x32 at 8.36 x 42.0 um, from
       their LEF views
   * - partition core
     - 104.5 x 91.3 um
     - (3,678 um2 of synthesized cells + 1,194 um2 of SRAMs + 61 um2 of taps) / 0.52 = 9,485 um2 at
       the aspect ratio 110:96 of the plan, rounded up to the 0.432 um placement grid and to whole
       pairs of rows, which gives 9,541 um2
   * - partition outline
     - 106.7 x 93.4 um
     - the core with a 1.08 um margin on every side
   * - utilization
     - 51.7%, 51.5%
     - cells, taps and macros over the core, after the floorplan and after placement (24,342 cells
       and 2,189 taps, 3,724 um2)
   * - partition height, least
     - 76 um (81 um at ``NUM_VC`` 6)
     - the buffer SRAMs (33.6 um) above the slot table (42.0 um), and on the inner edge 40 um of
       clearance with 29 um for 521 pins at ``NUM_VC`` 2 (41 um for 737 pins at ``NUM_VC`` 6)
   * - channel between rows
     - 10 um
     - no logic is placed there, only the top's tap and endcap cells, and 10 um keeps 2 um below the
       12 um limit
   * - east and west strips
     - 8 um
     - one column of port buffers, tap and endcap cells, and room to jog from a die pin's track to the
       partition pin's track
   * - south strip
     - 14 um
     - 8 um as on the other edges, and 6 um more for the 77 clock, reset and test wires that run along
       it to the spine (4.2 um at the track density below) with their port buffers
   * - north strip
     - 8 um
     - as the east and west strips, with no pins
   * - spine width
     - 70 um
     - the vertical wires that cross the spine at the allocator (next table)
   * - die width
     - 299.4 um (estimate)
     - 2 x (8 + 106.7) + 70
   * - die height
     - 425.7 um (estimate)
     - 14 + 4 x 93.4 + 3 x 10 + 8

Wires from the four partitions of one half of the die cross the spine at the allocator, together with
every input bus. Each bus carries a P1 phit with its bad, port and reserved flags, 142 bits, and each
partition has 121 + 54 ``NUM_VC`` control wires other than its phit buses. The vertical layers M3, M5
and M7 give 64 tracks per micron, 4,480 across the spine.

.. list-table::
   :header-rows: 1

   * - ``NUM_VC``
     - input buses (10 x 142)
     - control (4 partitions)
     - total wires
     - share of 70 um of tracks
   * - 2
     - 1,420
     - 916
     - 2,336
     - 52%
   * - 4
     - 1,420
     - 1,348
     - 2,768
     - 62%
   * - 6
     - 1,420
     - 1,780
     - 3,200
     - 71%

The spine is wire-bound. Its 45,258 cells at ``NUM_VC`` 2, at the 0.14 um2 a cell of the top's
synthesis, fill about a quarter of its area. M7 over the partitions' inner edges is free, because
partitions stop at M6, and the wires can spill there at the larger ``NUM_VC`` values.

Pins
~~~~

Pins on the east and west edges use the horizontal layers M4 and M6, and pins on the south edge the
vertical layers M5 and M7. Taking every second track of both layers gives 18.2 pin sites per micron.
The partition edges below are those of the outline in "Main sizes".

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - edge
     - pins
     - length
     - sites
     - use
   * - partition inner edge, above the bottom 40 um
     - 521 (``NUM_VC`` 2), 737 (``NUM_VC`` 6)
     - 53.4 um
     - 972
     - 54%, 76%
   * - partition outer edge
     - 273
     - 93.4 um
     - 1,700
     - 16%
   * - die east or west edge, one row
     - 273
     - 93.4 um
     - 1,700
     - 16%
   * - die south edge, west of the PLL
     - 138
     - 15 um
     - 273
     - 51%
   * - die south edge, east of the PLL
     - 137
     - 15 um
     - 273
     - 50%

The inner edge carries 413 + 54 ``NUM_VC`` pins, which are the ``sp_`` ports and 13 clock, reset and
scan pins. The outer edge carries the 272 link pins and ``link_clk_out``. Node injection (``node_in_phit``
and ``node_in_next``) enters west of the PLL, and ``node_out_phit`` and ``clk_out_node`` leave east of
it. The 77 pins for ``ref_clk``, ``test_clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan chains
sit on the south edge below the x row.

The ``sp_`` pins keep off the bottom 40 um of the inner edge. In the x row that part faces the PLL's
keep-out (20 um above the partition's south edge) and the node buses, which turn into the spine north
of the keep-out (another 20 um). One partition constraint set serves all eight placements, so every
partition keeps the same clearance.

PLL and bumps
~~~~~~~~~~~~~

The PLL measures 30 x 24 um and sits at the south end of the spine, centred, with its halo on the die's
south edge. With its 5 um halo the keep-out is 40 x 34 um, blocked to all cells and to signal routing on
M1 to M7 but for the PLL's own nets. That leaves 15 um of the spine's south edge on each side for the
node pins. The node pool, the reset sequencer and the configuration decoder sit just north of the
keep-out.

The supply comes from bumps on a 40 um pitch, each landing on a 20 um pad. The grid of sites is placed
so that one site lies over the PLL's centre, which gives 7 columns and 11 rows, 77 sites. ``VDDPLL``
comes from the site over the PLL and ``VSSPLL`` from the next site north, each by M9 straps with via
arrays down to the PLL's M8 pins. Both nets join nothing else, the core grid is cut around them, and the
core's drop is computed with the 75 sites that remain.

The PLL draws 4 mW, which is 5.7 mA at the 0.7 V of the typical corner. The ``VSSPLL`` pad's near edge
is 20 um north of the PLL's ``VSSPLL`` pin, and M9 has 0.36 ohm a square. M9 may be at most 2 um wide,
so the width that the drop needs is split over straps side by side. Seven straps of 1.9 um at a 2.9 um
pitch are 13.3 um wide in all and fit under the pad. Over the 20 um they have 0.54 ohm, 3.1 mV and
0.44% of drop. The PLL's own current enters its pin over the strap's whole width, which the analysis
below takes as a single point, so it reads more.

Clock tree
~~~~~~~~~~

The clock starts at the PLL's north side. A trunk on M7, at double spacing, runs up the spine to the
die centre. From there a balanced tree reaches the four row taps, and each tap drives both partitions'
``clk`` pins (at mid-height of the inner edge). The trunk's wires keep the minimum width, since
double-width wires broke the kit's wide-wire rules on M4, M5 and M7 (run r26).

Every register is clocked by a leaf driver within a few microns of it. Each clock gate is copied for
every local group of up to 18 of its registers, and the copies share the gate's enables, so the
registers see the same gated clock. The free registers are grouped under leaf buffers in the same way,
and each SRAM gets a leaf buffer beside its clock pins. The tree builder then balances only the leaf
drivers' inputs, and each driver is sized so that the mean arrival of its group meets a common
target. The scan chains are reordered so that neighbours share a leaf, because a hop between two
leaves sees their skew, and at FF the 33 ps from clock to QN leave less than the hold margin. Left to
itself the builder put each gate's branch below the gate, and the registers of a partition arrived
over 291 to 371 ps at SS (run r08).

In the partition, on its placement (run r28), the registers' arrivals at SS span 230.5 to 259.2 ps,
with about 245 ps of insertion. The insertion is more than the 150 ps first planned, because the tree
has four stages at SS (root, branch, cluster buffer and leaf driver) of 35 to 75 ps each. The skew
budget below allows for it.

The spine's registers and clock gates hang on one root beside the trunk's centre buffer. The
allocator and the crossbar run the whole length of the spine, so a path between two rows shares its
clock down to that root, and only the spine's own tree is left to the derate. A delay chain ahead of
the root sets the spine registers' mean arrival to the partitions' registers' (the taps' arrival plus
the partition's insertion). The spine's leaf drivers are built as in the partition. The spine's tree
runs the die's height, so its leaves differ more in arrival, and the spine's drivers are sized to the
upper quartile of the leaves' arrivals, with a delay buffer ahead of any group that stays early. The
sizing and the delays go in rounds, and each round's delay buffers are legalized before the next
sizing reads the arrivals again, since buffers sized on their leaves' places and legalized afterwards
spread the leaves from 32 to 66 ps (run r30); in rounds they end 16 ps apart (run r31). A
clock gate is clocked one leaf stage before its registers, and each gate's enable is still an early
condition (a command at the decoder's front, for example), while the exact condition selects the
register's input.

The reference domain's 26 registers hang on two leaf buffers of their own behind the clock
multiplexer, and ``ref_clk`` and ``test_clk`` each enter through a buffer at the pin. In test mode the
multiplexer passes ``test_clk`` both to the reference domain and, through the PLL's bypass, to the
core tree, so the reference domain would be clocked about 335 ps at FF ahead of the core-domain
synchronizers that it feeds. A chain of buffers between the multiplexer and the two leaf buffers
gives the reference domain the core tree's insertion in shift mode; its length is counted at SS from
the two means (19 buffers in run r31). Buffers track the core tree over the corners, where delay
cells do not: HB4 is about 3.2 times slower at SS than at FF, the tree about 1.6 times, and the delay
cells that met shift hold at FF broke the crossings' functional bound of 1,000 ps at SS (run r31). In
functional mode the chain only delays the reference clock, whose crossings are bounded without
clock latency.

Power grid
~~~~~~~~~~

Partitions route on M1 to M6 and have their supply pins on M6 straps. The top routes signals up to M7,
and its grid uses M7 to M9. The grid is sized from the current that it carries.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - value
     - source
   * - partition power in the bench workload, TT
     - 36.5 mW, 52.1 mA
     - sign-off of ``rtr_link`` (r21)
   * - partition current density
     - 4.8 uA/um2
     - 52.1 mA over 10,792 um2
   * - spine cells at default activity, TT
     - 55 mW, 78 mA
     - ``make ir-check`` on r27
   * - core current on each of VDD and VSS
     - 0.50 A
     - 8 x 52.1 mA + 78 mA
   * - core bump sites
     - 37 or 38 a net
     - 75 sites, VDD and VSS alternating
   * - current per bump
     - 13.3 mA
     - 0.50 A over 37.5 sites

The sites alternate between VDD and VSS like a checkerboard, so the sites of one net lie 56.6 um apart
on the diagonals and each feeds 3,200 um2. Taken as a disc of that area, radius 31.9 um, fed at the
edge of its 20 um pad, a sheet of resistance R drops R J / 2 (Rc^2 ln(Rc / r0) - (Rc^2 - r0^2) / 2)
from the pad to the disc's edge, with Rc = 31.9 um, r0 = 10 um and J the current density. That is
R x J x 361 um2.

M8 and M9 run at right angles, each with VDD and VSS straps of 1.6 um in pairs every 10 um, and each
pair is centred on a row or column of sites. Each net thus has 16% of both layers, and a sheet of
0.36 / 0.16 = 2.25 ohm a square in each direction. Over a partition that spreads the current with
2.25 x 4.8 uA/um2 x 361 um2 = 3.9 mV, 0.56%. Every pad sits on two M9 straps of its own net, and the
sign-off's feed points are on both, four along each under the pad (``flow/power_sources.tcl``).
Pairs every 20 um, fed on one strap under each pad, had twice the sheet resistance and, with a feed
only a few microns across, a drop of about 21 mV.

M7 runs at right angles to M8 and joins it to the partitions' M6 pins and the spine's M6 straps, with
VDD and VSS straps of 0.544 um in pairs every 5.4 um. Each M7 strap crosses an M8 strap of its net
every 10 um. M7 carries the top's signals as well, but only along the spine and across the channels:
the partitions' pins face the spine and the die's edges. The routed top of run r26 used 104,200 um of
M7 wire against about 1.6 million um of M7 tracks, so the 11% of M7 that the pairs every 5.4 um take
costs no routing.

The spine's cells hang on M1 and M2 rails under M5 and M6 straps every 4.32 um. M5 straps are left
out of a 3 um strip beyond the halo on each partition's east and west sides, where all its signal pins
lie on M4. The M3 and M4 pads of those straps' vias down to the rails would otherwise stand across the
pins' tracks within a micron of the edge. The rails in the strip reach the next strap within 4.32 um.

The top's static drop was analysed with OpenROAD's psm (``make ir-check``) on a trial placement of the
top (run r29), each partition lumped at 36.5 mW.
psm puts each partition's whole current on one point of its supply pins, so its figures are high
inside the partitions.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - grid
     - VDD
     - VSS
     - VSSPLL
   * - M8/M9 pairs every 20 um, one strap under each pad, M7 every 10.8 um (r27's grid)
     - 29.3 mV, 4.19%
     - 31.4 mV, 4.48%
     - 34.2 mV, 4.88%
   * - M8/M9 pairs every 10 um, two straps under each pad, M7 every 10.8 um
     - 9.2 mV, 1.32%
     - 9.3 mV, 1.33%
     -
   * - as above, M8/M9 pairs every 8 um
     - 8.1 mV, 1.15%
     - 9.0 mV, 1.29%
     -
   * - M8/M9 pairs every 10 um, M7 every 5.4 um, seven ``VSSPLL`` straps (the grid built)
     - 6.7 mV, 0.96%
     - 5.8 mV, 0.82%
     - 9.0 mV, 1.28%

``VDDPLL`` dropped 0.21 mV (0.03%). Every net of the grid built stays inside the top's 1.5% (10.5 mV).
Sign-off's ir then judges the routed top with the partitions at the power of their own sign-off.

Budgets
-------

Cells and macros
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - item
     - budget
     - measured
   * - cells, partition
     - 24,000
     - 24,217 mapped cells at ``NUM_VC`` 2 in the first synthesis of ``rtr_link``, 26,309 at 3 and
       28,002 at 4. The first synthesis and placement in the flow gave 24,869 cells after synthesis
       and 24,342 placed
   * - cells, spine
     - 17,000
     - 45,258 mapped cells at ``NUM_VC`` 2 in a synthesis of the spine
   * - cells, router
     - about 210,000 placed
     - about 240,000, from 8 x 24,342 placed and 45,258 mapped
   * - SRAMs
     - 24 fakeregfile_128x64 and 8 fakeram7_256x32
     - as budgeted
   * - utilization
     - 52% in each partition, cells, taps and macros over the core
     - 51.5% after placement
   * - SLVT
     - at most 32% of the cells at each level
     - 2.3% in the placed partition

When both levels keep SLVT at 32% or less, the whole router does, whatever the split of cells between
them. ``NUM_VC`` is set within its range to the value that comes nearest to 24,000 cells a partition in
the first synthesis, which is 2. The spine is 2.7 times its planned size. The top's sign-off limit is
34,000 cells, twice the plan, and sign-off accepts a synthesized netlist of up to 1.5 times that,
51,000 cells with buffers and ties left out, against which the spine's 45,258 are counted.

Port budgets
~~~~~~~~~~~~

Every path through a port or across the boundary between the levels gets one 1,000 ps cycle, shared
as below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - path
     - outside the router
     - top (strip or spine)
     - reserve
     - partition
   * - ``link_*_rx_phit`` to the partition's pin register
     - 400
     - 80
     - 120
     - 400
   * - transmit register to ``link_*_tx_phit``
     - 400
     - 80
     - 120
     - 400
   * - partition ``sp_`` output register to a spine register
     -
     - 730
     - 120
     - 150
   * - spine register to a partition ``sp_`` input register
     -
     - 530
     - 120
     - 350
   * - node pins to and from the spine's pin registers
     - 500
     - 500
     -
     -

The partition's constraints express this as delays outside its pins. Link inputs and outputs get
600 ps, ``sp_`` outputs 850 ps and ``sp_`` inputs 650 ps, each counted from the mean clock arrival at
the partition's registers. The top's link ports get 400 ps and its node ports 500 ps, also from the
mean arrival. Every ``sp_`` output is driven straight from a register at the pin, which is why its
partition share is only 150 ps.

The 120 ps reserve on every boundary covers what neither level sees when it is timed alone. Each level
times its side against an ideal clock at the boundary, but the two registers of a boundary path can be
up to the full skew budget of 100 ps apart. The remaining 20 ps cover the load and slew of the boundary
wire, which each level only estimates from the other's pin. Flat timing across both levels checks the
reserve.

Skew
~~~~

Skew is limited to 100 ps across both levels, measured from ``u_pll/CLKOUT``. The derate is the part
that the tree cannot balance. Past the die centre, the branch to any register has at most 100 ps in
the row tree and about 245 ps in a partition, 345 ps unshared. A 5% late derate on one branch and a 5%
early derate on the other open 2 x 0.05 x 345 = 35 ps between two registers. The budget is therefore
split into 30 ps for the top tree, 30 ps inside a partition, 35 ps for the derate and 5 ps of margin.
The partition's registers span 29 ps at SS on its placement (run r28).

IR drop
~~~~~~~

Static IR drop is limited to 2% on each rail. The drops of the two levels add, because a partition's
supply pins sit at whatever the top's grid delivers. The budget is 0.5% inside a partition (3.5 mV at
0.7 V) and 1.5% at the top (10.5 mV), on every net. The PLL supply exists only at the top and is held
to the top's 1.5%. IR analysis counts 2 mW for each two-port SRAM, 1.2 mW for each slot table and 4 mW
for the PLL.


Protocol model results
----------------------

The link protocol and the allocation pipeline are checked by Murphi models, described with their sizes
and what they leave out in `Protocol models`_. Both run without error at their sizes.

The link model found two holes in training, and each trace is now a testbench case:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - finding
     - rule in the design
     - testbench run
   * - A port that had sent and received its second-stage idles but had not yet come up received the
       peer's first head while still in training.
     - A port comes up in the cycle its condition holds, before it handles the next phit.
     - ``link_reset`` and ``core_reset``, traffic that leaves in the first cycle the link is up
   * - After a reset, a second-stage idle left on the wire from the previous training brought a port
       to the second stage and up, and the rest of a cut packet was taken as a new one.
     - Training idles carry the sender's epoch and an echo, and only idles that echo the current
       epoch move a port on (section "Training").
     - ``link_reset``, a peer that resets in mid-packet and sends stale second-stage idles
   * - After a second core reset of one end, a second-stage idle that echoed the epoch of the training
       before it still matched, because the epoch restarted at 0 after every core reset.
     - A core reset keeps the epoch and steps it as the reset ends; only the configuration reset
       clears it (section "Training").
     - ``core_reset``, a peer that sends second-stage idles echoing the port's previous epoch for
       576 cycles after the second reset, and a check that the epoch steps at every core reset

The models' writer had to decide these points, which the design follows:

- A credit carried by an idle counts in that idle's totals at both ends.
- A port that trains drops everything it receives and returns no credit for the entries it flushes,
  and its peer restores its mirror to empty when it enters training.
- Packets cut by training are lost, not retransmitted.
- The node output uses the head's class as its channel.
- The spine decides which presentation to use from the tail bits of its own youngest grants of each
  input channel, not from the presentation.

Estimates to replace
--------------------

These figures started as estimates. Where a run has given the real value, it is entered in the last
column, and the sizes and limits derived from it above follow. The others are replaced in the same way
when their run is made.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - figure
     - estimate
     - measured value, or the run that replaces it
   * - cells per partition, N
     - 24,000
     - 24,342 placed, from the first placement of ``rtr_link``
   * - placed area per cell, a
     - 0.179 um2
     - 0.150 um2 after placement, taps left out
   * - ``NUM_VC``
     - 4
     - 2, from the first synthesis
   * - partition outline
     - 110 x 96 um
     - 106.7 x 93.4 um, from the first floorplan of ``rtr_link``
   * - die outline and bump grid
     - 299.4 x 425.7 um, 7 x 11 sites
     - the formulas under "Main sizes" and "PLL and bumps", until the top is placed
   * - ``VSSPLL`` strap length
     - 25 um
     - the top floorplan
   * - alignment buffer to grant, credit to grant
     - 4 and 5 cycles
     - the partition and spine RTL, in "Input buffer and PHY latency"
   * - node round trip
     - 10 cycles
     - 11 cycles, measured with a node that returns each credit one cycle after its phit (bench run
       node_stream)

.. _Interface: interface.html
.. _Integration notes: integration.html
.. _Protocol models: protocol_models.html
