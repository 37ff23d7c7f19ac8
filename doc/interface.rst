gardena-rtr interface
=====================

gardena-rtr exchanges 136-bit phits with eight link PHYs and with the node, one phit per cycle in each
direction on every port. It is configured by packets that reach its node output, and it answers reads
with packets on the same output. The design behind these pins is described in Specification_.

A value is in cycle t when the register that holds it, or that drives its pin, holds it from the clock
edge that starts cycle t to the next edge. An input is sampled into its pin register at the edge that
ends the cycle in which it is driven, so a phit driven on ``link_xp_rx_phit`` in cycle c is in the pin
register in cycle c + 1. Phit bit 135 is the most significant. Payload bit k is phit bit k + 8.


Ports
-----

gardena_rtr
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 16 34

   * - port
     - dir
     - width
     - timed by
     - meaning
   * - ``link_{xp,xn,yp,yn,zp,zn,tp,tn}_rx_phit``
     - in
     - 136
     - ``clk_out`` of that link
     - phit from the link's PHY
   * - ``link_{xp,xn,yp,yn,zp,zn,tp,tn}_tx_phit``
     - out
     - 136
     - ``clk_out`` of that link
     - phit to the link's PHY
   * - ``clk_out_{xp,xn,yp,yn,zp,zn,tp,tn}``
     - out
     - 1
     -
     - forwarded core clock for that link's PHY
   * - ``node_in_phit``
     - in
     - 136
     - ``clk_out_node``
     - phit from the node
   * - ``node_in_next``
     - in
     - 2
     - ``clk_out_node``
     - next-hop select of a reserved phit on ``node_in_phit``, ignored otherwise
   * - ``node_out_phit``
     - out
     - 136
     - ``clk_out_node``
     - phit to the node
   * - ``clk_out_node``
     - out
     - 1
     -
     - forwarded core clock for the node
   * - ``ref_clk``
     - in
     - 1
     -
     - 100 MHz PLL reference, asynchronous to the core clock
   * - ``test_clk``
     - in
     - 1
     -
     - 200 MHz scan shift clock, used only in ``test_mode``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset of the whole router, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - 1 while scan chains shift
   * - ``scan_in``
     - in
     - 36
     - ``test_clk``
     - chain inputs, chains 4p to 4p+3 in partition p, 32 to 35 in the spine
   * - ``scan_out``
     - out
     - 36
     - ``test_clk``
     - chain outputs, numbered as ``scan_in``

Links are numbered in port order, 0 ``xp``, 1 ``xn``, 2 ``yp``, 3 ``yn``, 4 ``zp``, 5 ``zn``, 6 ``tp``,
7 ``tn``, and the node is port 8. Link p has dimension p/2 (x, y, z, t) and is the plus link when p is
even. The instances are ``u_link_xp`` to ``u_link_tn`` (``rtr_link``), ``u_spine`` (``rtr_spine``) and
``u_pll`` (``gardena_pll``).

rtr_link
~~~~~~~~

Every output of ``rtr_link`` is driven straight from a flip-flop. The ``sp_`` ports connect to the spine
and are named from the partition's side. V stands for ``NUM_VC``.

.. list-table::
   :header-rows: 1
   :widths: 36 7 12 45

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, or ``clk_test`` in shift
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous, active low, from the spine's reset pipeline, and registered once more
       inside, so the outputs take their reset values at the second rising edge that samples it low
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration reset, synchronous, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains, stitched after synthesis (``scan_out`` is 0 in RTL)
   * - ``link_rx_phit``
     - in
     - 136
     - phit from the PHY, into the pin register
   * - ``link_tx_phit``
     - out
     - 136
     - transmit register P3
   * - ``link_clk_out``
     - out
     - 1
     - forwarded clock for the PHY
   * - ``sp_port_id``
     - in
     - 3
     - this partition's link number, constant
   * - ``sp_arr_valid``, ``sp_arr_vc``, ``sp_arr_tail``
     - out
     - 1, 3, 1
     - a best-effort phit of this channel, tail or not, was written into the buffer
   * - ``sp_head_valid``, ``sp_head_port``, ``sp_head_ovc``, ``sp_head_len``
     - out
     - V x (1, 4, 3, 10)
     - per channel, output port, output channel and length of the packet that holds the next phit to read.
       Port 9 is the node port for a packet with the configuration flag (Routing)
   * - ``sp_next_valid``, ``sp_next_port``, ``sp_next_ovc``, ``sp_next_len``
     - out
     - V x (1, 4, 3, 10)
     - the same for the packet behind it
   * - ``sp_after_valid``, ``sp_after_port``, ``sp_after_ovc``, ``sp_after_len``
     - out
     - V x (1, 4, 3, 10)
     - the same for the packet after next
   * - ``sp_phit``, ``sp_phit_bad``, ``sp_phit_port``, ``sp_phit_resv``
     - out
     - 136, 1, 4, 1
     - P1, the phit to the crossbar (kind 0 is nothing), with select already rewritten, the bad mark of a
       tail whose packet failed its CRC, and for a reserved phit its output port
   * - ``sp_slot_in_resv``, ``sp_slot_out_mask``
     - out
     - 1, 9
     - the slot whose reserved phits are at P1 five cycles later reserves this input and these outputs
   * - ``sp_credit_valid``, ``sp_credit_vc``
     - out
     - 1, 3
     - a credit arrived from the peer for this link's output
   * - ``sp_link_up``
     - out
     - 1
     - the link is up, and 0 while it trains
   * - ``sp_marker``
     - out
     - 1
     - this link's frame marker is in the pin register, so with delay d it leaves the alignment buffer
       d + 1 cycles later
   * - ``sp_wq_empty``
     - out
     - 1
     - the slot-table write queue is empty
   * - ``sp_cfg_rdata``, ``sp_cfg_rvalid``
     - out
     - 32, 1
     - read data, exactly 2 cycles after a read on the configuration bus
   * - ``sp_grant_valid``, ``sp_grant_vc``, ``sp_grant_drop``
     - in
     - 1, 3, 1
     - G, read one phit of this channel from the buffer, or with drop free it and return its credit
       without sending it
   * - ``sp_xin_phit``, ``sp_xin_bad``
     - in
     - 136, 1
     - S1, the phit from the crossbar for this link's output (kind 0 is nothing) and its bad mark
   * - ``sp_slot``, ``sp_sched_valid``
     - in
     - 8, 1
     - the slot whose phits leave A 8 cycles later, and 0 while no schedule is valid
   * - ``sp_swap``
     - in
     - 1
     - swap the active and shadow halves now
   * - ``sp_phase_named``, ``sp_phase_delay``
     - in
     - 1, 4
     - this link is the named phase link, with delay D
   * - ``sp_retrain``
     - in
     - 1
     - level, holds the link in training while 1, and the link's epoch steps once for each rise
   * - ``sp_cfg_valid``, ``sp_cfg_write``, ``sp_cfg_addr``, ``sp_cfg_wdata``
     - in
     - 1, 1, 8, 32
     - configuration bus, valid only at the addressed partition except for COORD and RING writes, which
       reach all eight

The partition has 686 + 54 V pins, 794 at the ``NUM_VC`` of 2 that is built. Of these, 273 are on
the outer edge (the link phits and ``link_clk_out``) and 413 + 54 V on the inner edge.

A partition presents routes in cycle t that include every arrival it reported up to cycle t and every
grant that was in the spine's grant register up to cycle t - 2. The head, next and after routes are
those of the first three packets on the channel that these leave unread. A head's arrival report
never comes before the presentation that includes its route, and a phit is in the SRAM before any
grant for it can reach the read stage. The spine registers every ``sp_`` output before using it, so
when its allocator sees a presentation, up to two granted tails can be missing from it. The table
write queue holds four words and drains one every second cycle. The spine sends at most one table
write to a partition every second cycle, so the queue never overflows.


Phits
-----

Control byte
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - bits
     - field
     - values
   * - [7:6]
     - kind
     - 0 idle, 1 best-effort head or body, 2 best-effort tail, 3 reserved
   * - [5:3]
     - select
     - the channel of a best-effort phit, the connection (0 to 2) in this slot of a reserved phit on a
       link, the output link (0 to 7) of a reserved phit from the node, and 7 for a training idle or 0
       for an ordinary idle
   * - [2:0]
     - credit
     - 0 none, 1 to 6 one credit for channel 0 to 5, 7 frame marker

A packet has at least two phits, so a head always has kind 1, and the first phit on a channel after a
tail (or after training) is a head. A best-effort phit whose channel is ``NUM_VC`` or above, and a credit
for such a channel, are ignored. A reserved phit from a link whose select is above 2 is dropped and
counted as for an empty connection.

Head and tail
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - payload bits
     - field
   * - [7:0]
     - destination x
   * - [15:8]
     - destination y
   * - [23:16]
     - destination z
   * - [31:24]
     - destination t
   * - [41:32]
     - length in phits, head and tail included, 2 to 1023 (0 and 1 are taken as 2)
   * - [42]
     - configuration flag
   * - [45:43]
     - class, the channel used off the dateline (values above ``NUM_VC``-2 act as ``NUM_VC``-2)
   * - [63:46]
     - free
   * - [111:64]
     - configuration command 0 in a configuration packet, free in any other
   * - [127:112]
     - free

A tail carries the packet's CRC in payload [127:96], and the rest of its payload is data.

The length must match the packet. A receiving partition acts on the length before it can check the
CRC, and it handles a mismatch so that the buffer and the allocator stay in step. A packet whose tail
arrives before its length is reached is forwarded with the phits that arrived. A packet whose tail has
not arrived when its length is reached is forwarded with exactly that many phits, the last of them sent
as a tail marked bad, and its phits up to and including its own tail are dropped in the partition,
with their credits returned. When the mismatch comes from a bit error in the length, the packet's CRC
check fails as well, because the CRC covers the length field.

CRC
~~~

The CRC-32 uses the polynomial 0x04C11DB7 with the register preset to all ones, no reflection, and the
result complemented (the parameters known as CRC-32/BZIP2, whose check value over the ASCII string
"123456789" is 0xFC891918). Bits are fed most significant first. A packet feeds payload bits 127 to 0 of
every phit but the tail, then bits 95 to 0 of the tail. Control bytes are not covered. The node port
does not check the CRC of packets from the node.

For example, the reply to a read of ID (``NUM_VC`` 2) from the router at x 1, y 2, z 3, t 4 has the head
payload 0x00000000_6A700002_00000402_04030201, and its tail carries 0xA0C41F40 in [127:96] with zeros
below.

Idle phits
~~~~~~~~~~

A training idle has select 7, and its credit field holds only a frame marker or 0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - payload bits
     - contents
   * - [0]
     - stage, 0 in the first stage (flushing) and 1 in the second (ready)
   * - [7:4]
     - the sender's epoch, which steps by 1 (modulo 16) each time the sender begins to train
   * - [11:8]
     - echo, the epoch of the last training idle that the sender received, not counting second-stage
       idles received while its link was up
   * - all other bits
     - 0

While its core reset is asserted, a partition sends first-stage training idles with an all-zero
payload. When the reset ends, its echo starts from 0 and its epoch steps on from the value it had
before the reset: by 1 as the reset ends, and by 1 more if a retrain cause (such as ``sp_retrain``
after a core reset) follows. The first idle after the reset may still carry the old epoch. Only the
configuration reset clears the epoch to 0.

An ordinary idle has select 0 and carries the link's totals since it last came up. The payload of an
idle on ``node_out_phit`` is undefined.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - payload bits
     - contents
   * - [16v+7:16v]
     - phits sent on channel v (kinds 1 and 2), modulo 256
   * - [16v+15:16v+8]
     - credits returned for channel v, modulo 256, including the credit carried by this idle
   * - [127:96]
     - CRC-32 of payload bits 95 to 0, as above

Fields of channels ``NUM_VC`` and above are 0. With all totals at zero the CRC is 0xF663ABDE. The
receiver compares an idle with its own counts of phits received on each channel and credits received
for it, this idle's credit included. An idle with a bad CRC is ignored.

A packet that failed its CRC check leaves a link with its regenerated CRC inverted. Toward the node no
CRC is regenerated, and the packet reaches ``node_out_phit`` with the CRC it arrived with.


Links
-----

Training
~~~~~~~~

A port enters the first stage of training while its core reset is asserted and after it ends, when it
receives a first-stage training idle while the link is up, after a buffer-full drop or an idle-total
mismatch, and while the spine holds ``sp_retrain`` at 1 after a PHASE write or while an adoption of the
phase is pending. While the link is not up, the port drops every phit it receives and returns no
credit. The stages, the use of the epoch and echo, and the conditions that end each stage are given in
Specification_, section "Training". When the link comes up, both ends count every channel empty and
the totals start from zero, and every phit after the training idles is taken normally. A port comes up
in the cycle its condition holds, so the phit that follows the peer's last training idle is already
taken normally.

Credits
~~~~~~~

A port returns one credit for each phit that leaves its input buffer, in the credit field of a phit
going the other way, never more than 4 cycles after the phit left the buffer. A credit always takes the
credit field before a frame marker does.

The sender keeps occ(v), its count of phits sent on channel v minus credits received for it, and two
counts of the credits for v received before the cycle in which it sends: s(v) over the last 32 cycles
and r(v) over the last 128. Its allowance for v is a(v) = 2 + 3 s(v) + r(v). It may send on v when
occ(v) < 2, or when the shared part in use, the sum over all channels of max(0, occ(c) - 2), is below
128 - 2 ``NUM_VC`` and occ(v) < a(v).

A channel therefore holds shared entries only while its credits come back. A channel that had no
credit in the 128 cycles before its packet's head holds at most its 2 private entries until that packet
moves, and one whose packet stops after its first c phits left the buffer holds at most 2 + 4 c. A
channel that was streaming when its packet, or the packet right behind it, stopped keeps what was on
its way. A channel whose credits stop sends no more once its allowance has fallen to what it holds.
The receiver's buffer takes every phit that the first two conditions allow.

The node port follows the same rule in both directions with 14 + 4 ``NUM_VC`` entries in place of 128
and a(v) = 4 + r(v), where r(v) counts the credits of the last 16 cycles. A channel there may always
hold 4 entries, 2 of them from the shared part while it has room, so a configuration packet of up to
four phits always reaches the decoder whole. At the ``NUM_VC`` of 2 that is built the node port has 22
entries. The router credits the node's injection pool toward the node, and the node must credit its
own receive buffer to the router as the same number of entries with two private per channel.

Routing
~~~~~~~

COORD holds this router's coordinates and RING the ring size k of each dimension, 8 bits each, x in the
low byte. A dimension with k of 0 or 1 is absent, and its coordinate is not compared. A head routes in
the first dimension d, in the order x, y, z, t, whose destination differs from COORD. If there is none,
it goes to the node port, and the partition presents it as port 9 when its configuration flag is set,
so that the spine knows which packets go to the decoder. A head whose route leads back out of the link
it arrived on is discarded through its tail, and its credits return. Otherwise plus = (dest - own) mod
k and minus = k - plus, and the packet goes plus when plus is not above minus. A hop takes the wrap
link when it goes plus from own = k - 1 or minus from own = 0.

The output channel is ``NUM_VC``-1 when the hop takes a wrap link, or when the packet arrived on
channel ``NUM_VC``-1 over a link of dimension d. Otherwise it is the head's class, which also holds for
the node output and for packets from the node. Every later phit of the packet follows its head.

Reserved phits
~~~~~~~~~~~~~~

A slot entry has 16 bits. Bit 15 is the reserved flag. Connection c (0 to 2) occupies bits [5c+4:5c],
with its output code in [5c+2:5c] and its next-hop select in [5c+4:5c+3], where 3 marks an empty
connection. Output code k names the k-th of the eight ports other than this link, counted in port
order. At ``xn`` (link 1), for example, codes 0 to 7 name ``xp``, ``yp``, ``yn``, ``zp``, ``zn``,
``tp``, ``tn`` and the node.

A slot with the reserved flag reserves its input, and it reserves the output of every connection that is
not empty. In that cycle no best-effort phit is read from that input or sent to those outputs. A
reserved phit on a link uses the connection that its select names, leaves with the next-hop select in
its select field, and keeps its payload. It is dropped and counted in the link's counter 0x12 when the
slot is not reserved, the connection is empty or no schedule is valid, and in counter 0x13 when the link
is not aligned. A reserved phit from the node is dropped and counted in 0x000A while no schedule is
valid. When two reserved phits reach one output in one cycle, the one from the lower-numbered input
(the node is 8) leaves and the other is dropped and counted in 0x0009. A reserved phit that arrives on
a link that is not up, or that reaches an output link in training, is dropped without a count.

Slot timing
~~~~~~~~~~~

Let M be a cycle in which the router's slot-0 phits are in its transmit registers. Slot s is then at
the transmit pins in cycle M + s, modulo the frame length F. The router's frame marker rides in the
credit field in cycle M, on every link and on ``node_out_phit``, unless a credit takes the field.

A phit in a link's pin register in cycle t leaves the alignment buffer in cycle t + 1 + d, where d is
the link's delay, and a reserved phit is then in its output's transmit register in cycle t + 5 + d. A
link's markers must therefore be in its pin register in cycle M - 5 - d. For the named link d is D,
so once the phase is adopted the router's own markers follow the named link's markers in its pin
register by 5 + D cycles. Every link measures d, at the first marker it receives in each training, as
the cycles from that marker in the pin register to M - 5, modulo F. A link other than the named one is
aligned when d lies in 0 to 15, and the named link is aligned when d equals D. STATUS of the partition
shows the result. The slot of a phit on an aligned link is its distance in cycles from that link's last
marker, modulo F, and it keeps that slot at every hop.

Every output, ``node_out_phit`` included, is 4 cycles behind the alignment buffer. A reserved phit to
the node is in ``node_out_phit`` in the cycle of its slot, M + s, and the node output carries the
router's frame marker in cycle M like every link. A reserved phit from the node for slot s must be in
the ``node_in_phit`` pin register in cycle M + s - 7, that is, driven in cycle M + s - 8, with its
output link in the select field and its next-hop select on ``node_in_next``.


Configuration
-------------

Packets and commands
~~~~~~~~~~~~~~~~~~~~

A configuration packet is a best-effort packet with the configuration flag set, addressed to this
router, of at most four phits. Its head carries command 0 in payload [111:64]. Every later phit carries
two commands, in [47:0] and then [95:48], so a four-phit packet carries up to seven.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - command bits
     - field
   * - [47]
     - valid, and a command with 0 here is skipped
   * - [46]
     - read when 1, write when 0
   * - [45:32]
     - address (global map)
   * - [31:0]
     - write data

Every packet with the configuration flag that reaches the node output goes to the decoder instead of
the node, except the decoder's own replies. The decoder returns a node-output credit for every phit it
takes. It applies the packet's commands in order, and only if the tail's CRC passes. A packet that
fails its CRC, or that is longer than four phits, is discarded and counted in 0x0008. The decoder holds
12 + 3 ``NUM_VC`` phits. Once more than 4 phits wait in it, no packet with the configuration flag starts
on the node output until the decoder has worked them down to 4, and the packets that have started
finish, so the decoder cannot overflow. The node's own packets and the decoder's replies go on.

Each read command produces one reply packet on the node output, on channel 0, with the configuration
flag set, in command order. Its head has this router's COORD, as it stands when the read is applied,
in [31:0], length 2 in [41:32], the configuration flag in [42], the address in [61:48] and the data in
[95:64], and all other bits are 0.
Its tail carries only the CRC.

The decoder works through its packets strictly in arrival order, and its replies need node-output
credits on channel 0. It returns the credit of each phit when the phit arrives, so the packets waiting
in the decoder hold none of the credits that its replies need, and you may send read packets back to
back. A read waits while two earlier replies have not left. If the node stops crediting channel 0, the
decoder therefore stops at a read, and once more than 4 phits wait in it, the configuration packets
behind it wait too.

Global registers
~~~~~~~~~~~~~~~~

Registers marked configuration are reset by ``rst_n`` only. Counters are 32 bits, stop at all ones,
are cleared by any write, and are reset by the core reset. A read of a write-only or unused address
returns 0, and a write to a read-only or unused address is ignored. Bits outside a register's fields
read as 0 and are ignored when written.

.. list-table::
   :header-rows: 1
   :widths: 17 12 9 14 48

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ID
     - r
     -
     - [3:0] ``NUM_VC``, [31:20] 0x6A7
   * - 0x0001
     - COORD
     - rw
     - 0, configuration
     - [7:0] x, [15:8] y, [23:16] z, [31:24] t, copied to every partition
   * - 0x0002
     - RING
     - rw
     - 0, configuration
     - ring size per dimension, same layout, copied to every partition
   * - 0x0003
     - PHASE
     - rw
     - 0, configuration
     - [2:0] named link, [3] enable, [11:8] D, 0 to 10. A write adopts the phase again and retrains every
       link
   * - 0x0004
     - FRAME
     - rw
     - 0xFFFF, configuration
     - [7:0] shadow frame length minus 1 (bit 0 is always 1, so the length is even), [15:8] active frame
       length minus 1, read only. The shadow value becomes active at the swap
   * - 0x0005
     - COMMIT
     - w
     -
     - any write commits the shadow halves and the shadow frame length
   * - 0x0006
     - PLL
     - rw
     - 10, configuration
     - [5:0] divider. The core clock is the divider times 100 MHz, and the design is timed for 10. A write
       starts the divider sequence
   * - 0x0007
     - STATUS
     - r
     -
     - [7:0] link p up, [8] schedule valid, [9] commit pending, [10] PLL locked with no divider change
       pending
   * - 0x0008
     - counter
     - rw
     - 0
     - configuration packets discarded for their CRC or length
   * - 0x0009
     - counter
     - rw
     - 0
     - reserved phits lost to a lower-numbered input
   * - 0x000A
     - counter
     - rw
     - 0
     - reserved phits from the node dropped
   * - 0x000B
     - counter
     - rw
     - 0
     - table, FRAME or COMMIT writes held for a swap, one count each time a write meets the hold
   * - 0x000C
     - counter
     - rw
     - 0
     - phase adoptions given up after 1,024 cycles without a marker from the named link
   * - 0x0100 + 0x10 p + a
     - partition p
     - as local
     -
     - local register 0x10 + a of partition p, a from 0 to 8
   * - 0x2000 + 0x80 p + w
     - table p
     - w
     -
     - shadow word w (0 to 127) of partition p's slot table

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 9 55

   * - local address
     - name
     - access
     - contents
   * - 0x00
     - COORD
     - w
     - broadcast copy of the global register
   * - 0x01
     - RING
     - w
     - broadcast copy of the global register
   * - 0x10
     - counter
     - rw
     - packets that failed their CRC
   * - 0x11
     - counter
     - rw
     - phits dropped for a full buffer
   * - 0x12
     - counter
     - rw
     - reserved phits dropped for an unreserved slot, an empty connection or no valid schedule
   * - 0x13
     - counter
     - rw
     - reserved phits dropped because the link is not aligned
   * - 0x14
     - counter
     - rw
     - times the link left the up state
   * - 0x15
     - counter
     - rw
     - idle-total mismatches
   * - 0x18
     - STATUS
     - r
     - [0] link up, [1] aligned, [7:4] alignment delay in use
   * - 0x80 + w
     - table word
     - w
     - shadow word w, [15:0] the entry of slot 2w and [31:16] that of slot 2w + 1

A table word goes into the partition's write queue of four and reaches the SRAM's shadow half in a
cycle that the schedule's reads leave free.

Commit and phase
~~~~~~~~~~~~~~~~

A COMMIT write is accepted when the decoder reaches it. STATUS[9] is then 1 until the swap. The
commit arms once every partition's write queue is empty, and every partition swaps halves, with the
frame length, at the first frame start that the spine can still reach, which is at most one frame and
8 cycles after arming. The first swap also sets the schedule-valid bit. No frame mixes entries of both
halves.

The slot tables are never reset, and after power-up both halves hold arbitrary data. A swap makes the
shadow half active as it stands, so every word that the new frame reads must have been written into
that half since power-up. With the 256-slot frame you therefore write all 128 words of every
partition's shadow half before the first commit, and those of the other half before the second.

A PHASE write starts an adoption, and so does the end of a core reset while PHASE is enabled. If a
link is named and enabled, the router sets its slot counter from that link's first marker after the
write. A marker that the named partition reports on ``sp_marker`` in cycle m leaves its alignment
buffer in cycle m + 1 + D, which the counter takes as slot 0. From the write until the adopted phase
reaches ``sp_slot``, the spine holds ``sp_retrain`` at 1 in every partition, so every link trains and
measures its delay against the new phase. If the named link delivers no marker for 1,024 cycles, the
spine releases ``sp_retrain`` and counts the event in 0x000C. A PHASE write with enable 0 retrains
every link once and leaves the counter running free.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two input channels compete for one output's best-effort cycle
     - The order is free. Arbitration is round robin among the requesting input channels, so none waits
       for ever, and phits of one packet stay in order.
   * - two reserved phits for one output in one cycle
     - The lower-numbered input wins. The other phit is dropped and counted in 0x0009.
   * - reserved slot against best-effort traffic
     - The reserved slot wins on its input and on every output it names, whether or not its phit comes.
       A best-effort packet resumes in the next cycle that is free on both.
   * - table writes against the schedule's table reads
     - The schedule's reads own every second cycle, and writes use the others. Writes go only to the
       shadow half and reads only to the active half, so no read sees a partly written word.
   * - a commit against pending table writes
     - The commit arms only when every write queue is empty, so every write before it is in the new
       schedule.
   * - a table, FRAME or COMMIT write after an accepted commit
     - It waits until the swap and then goes to the new shadow half, together with every command behind
       it in its packet. Its node-output credits stay out while it waits.
   * - a credit against the frame marker
     - The credit takes the credit field. The marker is left out for that frame, and the slot counter
       keeps its phase.
   * - a read and a write of one register in one packet
     - Commands apply in packet order, so a read after a write returns the new value and a read before it
       the old one.
   * - a counter event against a clearing write in one cycle
     - The order is free. The counter reads 0 or 1 afterwards.
   * - a COORD or RING write against packets in flight
     - Every head takes its whole route, port and channel, from the values before the write or from
       those after it. A head routed after the write uses the new values, and the order against heads
       that arrive at the same time is free.
   * - a PLL write against later commands
     - The core goes into reset once the sequencer starts. Whether the commands after the PLL write in its
       packet, and later packets, are applied first is free, so you put the PLL write last.
   * - grants against an input link that goes down
     - The partition ignores grants while its link is not up. An output that has sent part of a
       packet from that input sends a bad tail in place of the first granted phit that does not
       arrive, and nothing for the channel's later grants. No phit is repeated and no phit of another
       input is sent in its place. Toward a link the bad tail carries an inverted CRC, and toward the
       node an all-zero payload. If the missing phit is the head, nothing is sent. A granted phit that
       is not sent takes no credit from the output.
   * - a head routed back out of the link it arrived on
     - The packet is discarded through its tail and its credits return, as for a packet whose output
       link goes down. The channel then serves its next packet. Such heads follow a COORD or RING write
       with packets in flight, or a neighbour whose settings differ.
   * - a training idle of an older training against the current one
     - An idle whose echo differs from the port's epoch never moves the port to the second stage or
       up, so stale second-stage idles still on the wire are ignored.
   * - grants against an output link that goes down
     - Phits already granted to that output are not sent. Each input channel whose packet was going there
       discards the rest of it through its tail, and its credits return. Packets that had not started
       wait until the link is up again, and the first packet granted to a channel after the training is
       sent whole.


Reset at the pins
-----------------

While the core reset is asserted, every ``link_*_tx_phit`` carries first-stage training idles and
``node_out_phit`` carries training idles. The router ignores ``link_*_rx_phit`` and ``node_in_phit`` and
returns no credits. When the core reset ends, every link trains.

The core reset is distributed through registers, so the outputs hold their reset values from the
second rising edge of the core clock after ``rst_n`` falls, and ``node_out_phit`` from the first.
Before that edge they go on as before the reset, and after power-up they are undefined, so you must not
act on them until then.

``node_out_phit`` carries ordinary idles from the first cycle after the core reset. The node may drive
phits from the cycle in which ``node_out_phit`` first carries something other than a training idle, and
the router accepts them. When the node sees training idles, it drops any packet it was receiving from
the router, frees its receive buffer and restores full credits toward the router's pool. A packet that
the node was sending is lost and must be sent again from its head. The node port has no training of its
own, so the node resets only with ``rst_n``.

Hold ``rst_n`` low for at least four ``ref_clk`` cycles with ``ref_clk`` running. After it rises, the core
comes out of reset once the PLL has locked and the settling count has passed.

.. _Specification: spec.html
