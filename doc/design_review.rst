gardena-rtr design review
=========================

The plan was reviewed against the requirements before any design work, by working concrete cases
through it step by step. A second review covered the plan after the first review's fixes. The faults
under "Later changes" were shown by the protocol models and by the first placement of the spine, and
their fixes changed the architecture. Each row is a fault shown with its failing case, with its fix as
it now stands in Specification_ and the run that covers it.

Bench runs are named as you select them (``+test=NAME``), and their results are in the run table in
the README. The bench is built at the ``NUM_VC`` of 2. A check marked planned has no run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Connections A (into xn) and B (into yn) share a slot on xp, both with select 0. At the next router
       they are connections 0 and 1 of one entry on xn, so B arrives with select 0 and leaves on A's
       output without any error. A node phit carries an output link in its select field and is misread
       at once.
     - high
     - Each connection stores its output and the next hop's select, the output stage writes that select
       into the phit, and the node brings it on ``node_in_next``.
     - ``+test=reserved``, a shared slot, node connections with their next-hop select, port, slot and
       select checked at every output (see the run table in the README)
   * - R2
     - Input xn holds packet P on channel 0 and Q on channel 1, both for xp. The request named no channel
       and no head, so Q's head was granted as P's next phit and the packets merged.
     - high
     - The spine grants a named input channel and owns output channels from head to tail.
     - ``+test=channels``, two channels of one input to one output interleaved phit by phit, with a
       per-packet scoreboard (see the run table in the README)
   * - R3
     - Configuration phits were charged to the node output's credits, and the decoder took them without
       a return. One table update stopped a node channel for good.
     - high
     - The decoder returns a node-output credit for every phit it takes.
     - ``+test=channels``, all eight shadow tables written, then packets streamed to the node on the
       configuration channel (see the run table in the README)
   * - R4
     - The request and grant loop moved one phit every three cycles on a single channel, and a head
       denied by a reserved slot made the next grant send the wrong phit.
     - high
     - Exact allocation from per-channel phit counts, with the routes of the head packet and the one
       behind it presented.
     - ``+test=workload``, nine streams at one phit per cycle with the payload rate measured, and
       ``+test=reserved``, best-effort load toward outputs that reserved slots mask (see the run table
       in the README)
   * - R5
     - At ``NUM_VC`` 6 a fixed queue gave a channel 21 entries against a credit round trip of about 35
       cycles, and every packet on a wrap link uses the dateline channel. The node port gave 4 phits a
       channel against a round trip of 8 or more.
     - medium
     - A shared pool with two private entries per channel in the input buffer, and a 16-phit shared pool
       at the node port.
     - ``+test=wrap``, 1,000-phit packets on one channel through two wrap links and the node port at a
       PHY latency of 34 cycles (see the run table in the README). ``make num-vc`` builds the bench on a
       copy of the RTL at ``NUM_VC`` 6, where the margin is smallest and 34 cycles is one above the
       specified bound. There the wrap run passes with 1,000 phits in 1,000 cycles on channel 5 at both
       wrap links, and the other eleven runs pass too. The ``channels`` run's buffer fill toward zn
       takes about 3,000 cycles there, where 800 suffice at ``NUM_VC`` 2, because the five channels
       waiting for the same output channel hold the tp pool.
   * - R6
     - After a core-only reset the slot counter restarted at an arbitrary phase of the neighbours' frames,
       and the routing registers were lost, so the router ignored configuration sent to its coordinates.
     - critical
     - Configuration state is reset by ``rst_n`` only, and the slot counters adopt the phase again from
       the named link's markers, all together.
     - ``+test=core_reset``, ``LOCK`` dropped twice at random times under load, configuration, schedule
       and alignment checked afterwards and reserved phits checked in their slots (see the run table in
       the README)
   * - R7
     - A neighbour holding credits for 4 of 32 entries kept them across the router's reset, while the
       router's own counters went back to full, so 52 phits could enter a 32-entry queue.
     - critical
     - Two-sided training that flushes both ends, closes partly forwarded packets with a bad tail,
       releases output channels and restores full credits.
     - ``+test=core_reset``, ``+test=pin_reset`` and ``+test=link_reset``, resets in mid-packet under
       load with queue bounds, credits and whole or bad-tail packets checked (see the run table in the
       README), and the link protocol model
   * - R8
     - Setting bypass moved the core to ``test_clk``, which is idle in a system, so a divider change could
       never finish.
     - critical
     - ``BYPCLK`` is ``ref_clk`` outside test mode, and a reference-domain sequencer holds the core in reset
       across the whole change.
     - ``+test=pll_divider``, divider writes of 8 and 10 with ``test_clk`` held low, the core period
       checked and traffic resuming afterwards (see the run table in the README)
   * - R9
     - A bit error in a configuration packet's body was applied before the tail's CRC was checked, and a
       flipped credit field gave a credit for an entry that was never freed.
     - high
     - Configuration packets are held whole and applied only after a good CRC, and a phit for a full
       buffer is dropped, counted and retrains the link. The control byte stays unprotected, which is
       listed as a limitation.
     - ``+test=errors``, each payload bit of a configuration packet but the destination, length and
       flag flipped with no register changing, a buffer overrun, and lost and spurious credits (see the run
       table in the README)
   * - R10
     - With 8 writes queued 4 cycles before a frame start, the swap left 12 slots with old entries, and a
       reserved phit then met a granted best-effort phit at P1.
     - high
     - A commit arms only when every write queue is empty, and a reserved phit in an unreserved slot is
       dropped before P1 and counted.
     - ``+test=commit``, a commit right after a full half is written, 1 to 19 cycles before a frame
       start, and ``+test=reserved``, reserved phits in unreserved slots under best-effort load (see the
       run table in the README)
   * - R11
     - Inputs were split 650 and 350 ps and outputs 250 and 750 ps, so flat timing lost about 105 ps to
       derate and to the offset between spine and partition clocks. The SRAM read after a grant had
       115 ps left.
     - high
     - A 120 ps reserve on every boundary, and the grant is registered at the partition's inner edge
       before the read.
     - flat timing across both levels at SS and FF with both netlists and each copy's parasitics, no
       negative slack through any ``rtr_link`` pin (planned)
   * - R12
     - About 340 ps of insertion lay past the die centre on unshared branches, so the 5% derates added
       34 ps to 80 ps of nominal skew.
     - medium-high
     - Skew split 30, 30, 25 and 15 ps, a partition tree of at most 150 ps, and row branches within
       100 ps.
     - flat skew and latency report at SS and FF over both levels' registers, and the sign-off clock
       check of each level (planned)
   * - R13
     - On a 40 um pitch a 30 x 24 um PLL lies under one bump site, and a 2 um M9 feed from the next site
       drops 4.1% at 5.7 mA.
     - medium
     - ``VSSPLL`` comes from the next site north by an M9 strap of at least 6 um with a via array, and the
       core grid is cut around both feeds.
     - sign-off's ir on run r34's routed top (ECO database): VDD fed at its 296 bump points and VSS at
       its 304, VDDPLL and VSSPLL over their seven M9 pin shapes each; drop VDD 1.00%, VSS 0.86%,
       VSSPLL 1.09%, VDDPLL 0.03% against 1.5%, passing. The PLL's supplies are fed over their pins,
       not at bump sites of their own

The first review also recomputed area, pin counts, spine routing capacity, the port budgets and the
SLVT share, and found them closing. The specification recomputes them for the current port list.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - The PHYs and the node received phits with no clock from the router to time them against, so the
       400 ps and 500 ps budgets had no reference outside the die.
     - critical
     - Forwarded clocks ``clk_out_xp`` to ``clk_out_tn`` (from each partition's ``link_clk_out``) and
       ``clk_out_node``, tapped from the tree with insertion matched to the port registers.
     - top timing with generated clocks on the ``clk_out_*`` ports, and flat timing comparing each
       forwarded clock with its port registers' mean arrival (planned)
   * - R15
     - A packet from xn is going out on xp when xp trains. The spine releases xp's channel, and the rest of
       the packet is later granted to xp as if it were a new packet, which leaves with a freshly
       regenerated and therefore valid CRC.
     - high
     - A discard state per input channel. The spine grants the rest of a cut packet through its tail with
       drop set, so the entries are freed and the credits return but nothing is sent.
     - ``+test=link_reset``, the xp peer reset while packets go out on xp, with the credits of the
       discarded phits checked (see the run table in the README), and the link protocol model
   * - R16
     - A bit error turns a credit field into 0. The sender's mirror never gets that credit back, and once
       the channel's private and shared entries are used up by such losses, the channel stops for good.
     - high
     - Ordinary idles carry per-channel totals of phits sent and credits returned, modulo 256 under a
       CRC, and the receiver retrains the link on a mismatch.
     - ``+test=errors``, a credit lost on yp and one invented on yn, with the retrain and the counter
       checked (see the run table in the README)
   * - R17
     - Links arrive up to 10 cycles apart. With the named link given a fixed delay, a link that arrives
       after the named one needs a negative delay for some choices of named link, and a 16-entry buffer
       cannot align them all.
     - medium
     - The PHASE register gives the named link a delay D of 0 to 10, chosen as its lag behind the latest
       link, so every other link needs 0 to 10. Every link measures its delay at the first marker of
       each training, and the named link is aligned only at delay D.
     - ``+test=align_first`` and ``+test=align_last``, links 10 cycles apart with xp named first at
       D = 10 and tn named last at D = 0 (see the run table in the README). ``make align-links`` runs
       both with each of the eight links named in turn (``+named=LINK``), and all 16 runs pass.
   * - R18
     - After power-up the slot tables hold arbitrary data. Entries with the reserved flag mask inputs and
       outputs every frame, which can keep best-effort traffic, configuration packets included, from
       ever reaching the decoder that would fix them.
     - critical
     - A schedule-valid bit, cleared by ``rst_n`` and set by the first swap, keeps every slot unreserved
       until then.
     - ``+test=reserved``, traffic before the first commit with random shadow contents, and
       ``+test=pin_reset``, an access in the first cycle after the reset and the schedule-valid bit
       checked (see the run table in the README)
   * - R19
     - A packet carries COMMIT and then a write of table word w. The commit arms at once, and the write
       lands either in the half about to become active, just before the swap, or in the other half, just
       after it, so the schedule depends on timing.
     - high
     - The decoder holds every later table and FRAME write from the commit's acceptance until its swap.
     - ``+test=commit``, table writes placed right after a commit (see the run table in the README)

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - The link protocol model: a port's transmit end resets, both ends exchange their training idles,
       and the transmit end comes up and sends a head. The head reaches the receive end after it has
       sent and received its second-stage idles but before it has come up, so the head is taken as
       a training phit and the packet loses its head.
     - high
     - A port comes up in the cycle its condition holds, before it handles the next phit.
     - ``+test=link_reset`` and ``+test=core_reset``, traffic queued during training that leaves in the
       first cycle the link allows (see the run table in the README), and the link protocol model
   * - R21
     - The link protocol model: a lost credit retrains link 1, the transmit end comes up and sends a
       head, and the receive end is then reset while the transmit end's second-stage idle is still on
       the wire. The receive end takes that stale idle as the peer's readiness and comes up, and the
       rest of the cut packet arrives as a new packet.
     - high
     - Training idles carry the sender's 4-bit epoch and an echo of the last epoch received. A port
       moves to the second stage and comes up only on idles that echo its current epoch.
     - ``+test=link_reset``, a peer that resets in mid-packet and sends stale second-stage idles until
       it sees the new epoch (see the run table in the README). The link protocol model checks the
       older rule (a second-stage idle counts only after a first-stage idle of the same training), not
       the epochs
   * - R22
     - A bit error in a head's length field acts at once, before the tail's CRC can be checked. With a
       length that is too short the allocator would close the packet early and treat its remaining
       phits as a new packet, and with one that is too long it would wait for phits that belong to the
       next packet.
     - medium
     - None for the early action, because checking the CRC first would mean holding every packet
       whole. It is listed as a limitation. The partition keeps the allocator in step whatever the
       length says: a packet whose tail comes early is presented with the phits received, and one whose
       tail has not come at its length is cut there with a bad tail, its remaining phits dropped and
       their credits returned.
     - ``+test=errors``, heads whose length is shorter and longer than the packet, with every credit
       checked to return
   * - R23
     - The first placement of the spine: the path from a far row's ``sp_`` pins through readiness and
       two arbiters to an allocator register failed setup by 1.1 ns.
     - high
     - The spine registers every ``sp_`` input before the allocator, and the partitions present a third
       route per channel (``sp_after_*``) because the registered presentation can lag by two granted
       tails. The slot look-ahead moves one cycle earlier, and the cycle counts at the pins stay as
       they were.
     - every bench run (see the run table in the README), and the spine's placed timing at SS, which
       still misses (run records r04 and r06)
   * - R24
     - The clock of a path between the spine and a partition is common only down to the trunk's centre.
       With 291 ps of insertion inside the partition (the plan allowed 150 ps), up to about 391 ps of
       each side's clock is not shared, and the derate takes about 39 ps of such a path against the 25 ps
       that the plan assumed.
     - high
     - None in the tree; the spine registers' mean arrival is set to the partitions' registers', and
       the boundary paths are judged with both levels together.
     - planned: flat timing across both levels at SS and FF, and the cross-level skew from
       ``u_pll/CLKOUT``
   * - R25
     - With the tree traced through the clock gates, a gate is clocked about 150 ps before its
       registers, so each gate's enable has that much less of the cycle. An enable that the decoder
       drew from the exact write condition missed by 153 ps at SS after the trial tree of run r17.
     - medium
     - Each gate opens on an early superset (a command at the decoder's front, a counter's wake-up
       events, reset) and the exact condition selects the register's input, which holds its value
       otherwise.
     - every bench run, coverage and the mutants at the commit that made the change, and the clock
       gating checks of the top's sign-off at SS (planned)
   * - R26
     - The node port's registers hang on the spine root and arrive at about 571 ps. The question was
       whether the node port's budgets then miss their outside.
     - not a fault
     - None. The constraints count the port budgets from the registers' mean arrival
       (``at_mean_arrival``), and the forwarded clocks are matched to them.
     - the top's sign-off port timing (planned); hold at FF between the spine and rows x and t is left
       to flat timing at FF
   * - R27
     - The partition's tree builder put each clock gate's branch below the gate and balanced neither
       the gated branches against each other nor against the free registers. Registers arrived over
       291 to 371 ps at SS (run r08), and hold repair added 7,930 buffers at the tree and 8,164 on the
       routed partition, which took its utilization from 53.4% placed to 62.2% routed.
     - high
     - One level of leaf drivers within a few microns of their registers: each clock gate is copied
       for every local group of up to 18 of its registers, free registers get leaf buffers, and each
       driver is sized so that its group's mean arrival meets one target. The chains are reordered
       so that neighbours share a leaf. The spine's tree is built the same way.
     - run r28 (the partition's tree, hold buffers and routed utilization) and the top's trial r29
   * - R28
     - The top's grid (M8 and M9 pairs every 20 um, fed on one M9 strap under each bump) dropped
       39.6 mV (5.66%) on VDD and 43.1 mV (6.16%) on VSS at TT, against the top's 1.5% (``make
       ir-check`` on r27). The ``VSSPLL`` strap, 6 um wide, broke M9's 2 um maximum width.
     - high
     - M8 and M9 pairs every 10 um with two straps of each net under every 20 um pad, M7 pairs every
       5.4 um, and the PLL's supplies on seven parallel M9 straps of 1.9 um, derived in the
       specification's power grid section.
     - ``make ir-check`` on the top's trial r29, and sign-off's ir on run r34's routed top (VDD 1.00%,
       VSS 0.86%, VSSPLL 1.09%, passing)
   * - R29
     - In shift mode the reference domain is clocked straight from ``test_clk``, about 600 ps ahead of
       the core tree, and feeds the core domain's synchronizers, which missed hold by 647 ps at SS
       (r27). The link inputs missed shift-mode hold in flat timing by up to 21.6 ps at FF, where the
       top alone, through the partition's timing view, saw them pass.
     - high
     - A shift-mode hold step after the tree (``flow/shift_hold.tcl``), with 25 ps more hold at the
       partitions' clock pins, that puts delay cells right ahead of each short endpoint pin, so that
       no functional path shares them; functional repair may not remove them. The reference domain
       gets the core tree's insertion from a chain of buffers behind the clock multiplexer, since
       delay cells that met hold at FF broke the crossings' functional bound at SS (r31). The
       tester's minimum input delay stays at 0.
     - the top's trial r29 and run r31 (misses before and after the repair), and sign-off's
       shift-mode slack and flat timing on the routed top (planned)

.. _Specification: spec.html
