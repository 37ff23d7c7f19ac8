# gardena-rtr

gardena-rtr is the 4D-torus router of a supercomputer node chip. It has eight link ports (plus and
minus in x, y, z and t) and one node port, each moving one 136-bit phit (128 payload and 8 control
bits) per cycle in each direction at 1.0 GHz, 1.15 Tb/s of payload in all. Best-effort wormhole
packets on `NUM_VC` virtual channels share the links with a compiled schedule of reserved slots. The
design is built in ASAP7 at two levels: the link partition `rtr_link`, hardened once and placed eight
times, and the top `gardena_rtr`, which holds the spine (crossbar, switch allocator, node port,
configuration decoder, reset sequencer) and the PLL.

![rtr_link routed](runs/images/r36_rtr_link_final.png)

The picture is the routed link partition from run r36: the three buffer SRAMs along the north edge,
the slot-table SRAM at the south-west, the spine pins on the west edge and the link pins on the east.
The top's routed picture is `runs/images/r41_gardena_rtr_swap.png` (run r41's `11_swap` database:
partition and PLL outlines, the filled core between them), and r40's clock tree is
`runs/images/r40_gardena_rtr_cts_clock.png`.

**This design is not signed off.** The present RTL, bb8fd79 on top of abd2b11, lets the node's own
packets go on while the configuration decoder has a backlog, where 5ce7f66 held every new head for
the node output and a stream of configuration writes cut the node port to 0.715 phit a cycle at
`NUM_VC` 2 and 0.557 at `NUM_VC` 6 (bench run `config_beside_node`, now 1.000 at both). A head with the
configuration flag that routes to the node is presented as port 9, so that only packets for the
decoder wait for its backlog. The synthesized top has 50,052 cells against sign-off's ceiling of
51,000, buffers and ties aside, and passes lock, size, design, bench, coverage and mutants
(build/signoff_r42_fn; again in r43). The link partition was rebuilt on this RTL, first with 12 clock-gate enable
pins over the slew limit and then, with a 20% slew margin at global route, signed off (SIGNOFF PASS rtr_link, 29 checks, setup +12.8 ps, hold +7.5 ps, 36.54 mW) (runs r42a
and r42b, `runs/r42_decoder_hold.rst`). The top's layout of this RTL, run r42c, reached its final stage (setup -71.0 ps at SS, TNS -9.596 ns,
hold -12.3 ps at FF, ahead of the ECO) and stopped in its ECO stage when the machine that held it was
replaced. Run r43 rebuilt both levels from the committed files on the new machine at the same thread
counts (`runs/r43_rebuild.rst`): the partition repeats r42b and signs off again (build/signoff_r43_link,
SIGNOFF PASS rtr_link, 29 checks), the top's synthesis passes lock, size, design, bench, coverage and
mutants again (build/so_r43_fn), and the top repeats r42c's placement, tree,
global route and route to its final stage exactly. Its ECO stage then stopped with an error in its hold repair (RSZ-3009, at the
port buffer of `scan_in[32]`, ahead of a shift-hold delay cell), so no ECO database exists. Only
sign-off's slack, electrical and routing checks and flat timing have run on a layout of the present
RTL, on that final database ahead of the ECO: setup -71.0 ps at SS, 236 slew pins over the limit,
routing only the router's 6 markers, skew 124.5 ps at SS across both levels. A placement trial of the same RTL read -7.8 ps of
setup with ideal clocks in the allocator's one-cycle loop, where abd2b11's read -62.8 ps.

The last finished layout of the top is r41, of abd2b11's RTL (`runs/r41_signoff_faults.rst`),
which a `make signoff` run of 709753d had failed on crossings, slew at two pins and one M4 marker
at `u_link_yp`'s pin edge. Crossings name the crossbar's present registers since 56b42ce, and on
r41's `11_swap` database sign-off finds every slew and capacitance item met (worst 302.6 ps against
320 at SS) and no marker at that pin edge, after the top's grid kept its M5 straps out of a strip
beside the partitions' pin edges and the fix stage gained a second round (4ca8c0e). That second
round brought two faults, which sign-off found on the same database. The stage extracted its routed
database before writing it, which drops the router's patch wires, so routing fails with 28,330
Min_Area markers on M2 and thousands more of Min_Area and Corner_Spacing up to M7; and a crossbar
flop that it made faster missed hold by 13.5 ps at FF into a neighbouring scan input. The stage now
extracts a copy in a session of its own (5b3553e) and repairs hold after its second round (a6519db);
neither has run on the top yet. Setup on r41's `11_swap` misses by 74.4 ps at SS on 88 endpoints
(TNS -1.392 ns), all in the allocator's loop. Sign-off's drc on the same
database finds no M4.S.1 marker, but 46,744 markers of V1.M2.EN.2 and thousands of M2 and M3
corner spacing from the same lost patches. Its clocks check met port skew, but clock slew at TT
read 61.9 ps against 60 ps at three node-pool registers behind one copy of an entry's clock gate,
whose leaf the tree stage had held to 56 ps at SS on placement parasitics and the routed wire took
to 74.1 ps at SS; the fix stage now splits such leaves at 64 ps at SS (36f5314), not yet run on the
top.

The last layout on which every check ran is r39c, of the RTL of 9348d17 (`runs/r39_credit_window.rst`),
judged in split sign-off runs on its `11_swap` database, whose figures the table below gives. There
every other check that applied passed, and these missed. Setup missed by 20.6 ps at SS on 35
endpoints (TNS -0.203 ns), all in the allocator's one-cycle loop. The synthesized top had 57,500
cells. The wire from the PLL's `LOCK` to its synchronizer has no timing bound, because the PLL's
Liberty view gives `LOCK` no timing arc. Three clock pins in the node port saw 61.7 ps of clock slew
at TT, against 60 ps. Flat timing across both levels missed too: skew was 209.6 ps at SS against
100 ps, and 11 paths from the partitions' pins into the spine missed setup by up to 10.9 ps. The
swaps of r39c's `11_swap` stage are kept in `flow/gardena_rtr/r39c/swap.tcl`, which the flow read as
`flow/gardena_rtr/swap.tcl` from b8df955 to 7f48d33. The flow now keeps only the swap of the PLL
request register, since the other names an inverter of that netlist. The open items are listed in
`signoff/pending`.

## RTL freeze

The RTL is frozen at commit b8fbfab. The die outline for the locked limits, set in runs r09 and r11 for 52%
partition utilization, is:

| outline | width (um) | height (um) | area (um2) |
|---|---|---|---|
| `rtr_link` | 111.024 | 97.200 | 10,791 |
| `gardena_rtr` die | 308.448 | 435.240 | 134,249 |

From here on, an RTL change needs a reason from a report, a review finding or a failing test,
written in its commit. The last change before the freeze (b8fbfab) replaced the configuration read
capture's priority chain across the eight partitions, which missed setup by 62.2 ps in flat timing
(r26), with a one-hot AND-OR. The allocator's loop was left as it stands at the freeze: after
the ECO stage of r27 it missed by 38.9 ps, with its capture clock 78 ps before its launch clock, and
the miss was to be closed in the clock tree. On the frozen RTL with the spine's leaf-driver tree and
the x-link inputs bound to the allocator's core (r35), the loop still reads -52.8 ps at global
route with the clock's share down to about 30 ps (skew and derate): 925 ps of data through 27
cells from an output's masked_reg to an input's state. A change of the allocator's RTL, each
channel's next request prepared for both outcomes of its own grant as its next states already are
(record r04), was proposed with record r35 as its reason and is not made. The loop's placed figure
follows the mapper more than the RTL: the same allocator read -62.8 ps placed within abd2b11's spine
and -7.8 ps within bb8fd79's (r40, r42).

Three RTL changes have been made since the freeze, each with failing bench runs as its reason. The
first two were laid out at both levels in runs r36 to r38, and the third at the top in run r39c.
5c50e4d routes every head from one
cycle's COORD and RING, keeps a read reply's COORD from the read, and mends the slot phase after a
core reset (runs `route_write`, `reply_coord`, `node_markers` and `reset_align`). 83a289f returns the
credit of a granted phit that the crossbar does not send, clears the crossbar's closed channels when
an output trains, discards a head routed back out of its own link, holds a waiting channel to 10
entries under the credit rule of the interface's "Credits" section, and sizes the node pool for the
11-cycle node round trip (runs `input_cuts`, `cut_twice`, `turn_back`, `waiting_output` and
`node_stream`). They add about 200 cells to each partition, which keeps its frozen outline
(89e498a). 8fa0859 replaces the credit rule's 128-cycle hold with an allowance of 2 + 3 s + r from
the credits of the last 32 and 128 cycles, and sizes the node port at 14 + 4 `NUM_VC` entries (runs
`moved_then_waits`, `stopped_stream`, `node_waiting` and `never_moved`). It adds 3,824 flops to the
top at placement, most of them the credit records, and none to the partition, and it takes the
synthesized top to 57,500 cells, over sign-off's ceiling of 51,000. 778f35a and 9348d17
then take the allowance's and the pool's comparisons from registers, with the same rule, because
r39a's global route found the first 92 ps short and r39b's placement the second 14 ps short. The allocator's loop was not restructured.

5ce7f66 mends a hang of the configuration decoder behind a read packet (run `config_behind_read`).
The decoder now returns each phit's node-output credit as the phit arrives and keeps its own room:
while more than 4 phits wait in it, no new head is taken for the node output. 60df16b then takes
the spine back toward its cell ceiling without changing any port's behaviour: the credit histories
lose their clear, one headroom register per channel replaces the two window counts, and wide
registers store the complement where that saves an inverter. abd2b11 keeps the decoder's replies,
which go only to the node, out of the link outputs' requests and crossbar selects.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz with 30 ps uncertainty and 5% derate | `rtr_link` sign-off: setup slack +10.0 ps (r36, r38, r39). Top sign-off: -20.6 ps on 35 endpoints, TNS -0.203 ns, all in the allocator's one-cycle loop (r39c, `11_swap` database); -26.05 ps in r37 on the RTL before the credit rule. Flat across both levels: -10.9 ps on 11 paths from the partitions' pins into the spine (`make flat-timing`, r39c). r41 on abd2b11's RTL: -62.8 ps placed with ideal clocks, -74.4 ps on 88 endpoints (TNS -1.392 ns) at sign-off on its `11_swap` database, in the same loop. A placement trial of bb8fd79's RTL: -7.8 ps with ideal clocks (r42) | r36, r37, r39, r39c, r41, r42 |
| hold at FF | 8 ps uncertainty | `rtr_link` sign-off: +8.4 ps (r36, r38, r39). Top sign-off: every hold item passed in both modes at both corners (r39c, `11_swap` database, after its threshold swaps mended a 14.9 ps shift-mode miss). Flat: hold through the partitions' pins met; shift-mode hold -11.6 ps at SS elsewhere in the router, not traced (r39c). r41 at sign-off on its `11_swap` database: -13.5 ps at FF in both modes at one scan hop, from a flop that the fix stage's second round made faster | r36, r39, r39c, r41 |
| reference clock | 100 MHz, asynchronous | constrained; crossings bounded by maximum delay | early sign-off in CI |
| modes | functional, and scan shift at 200 MHz | SDC for both modes at both levels; four scan chains in the partition and four in the spine, 36 chain pairs at the top | r09, r11 |
| port delays | 400 ps links, 500 ps node | in the SDCs from the mean clock arrival, read again after the tree | r09 |
| skew | 100 ps across both levels | 209.6 ps at SS and 140.9 ps at FF across both levels from the PLL output, earliest 352.8 ps at a partition register and latest 562.4 ps at the spine's node pool (`make flat-timing` on r39c's sign-off runs); forwarded clocks within 28.3 ps of their ports' mean register arrival. Partition: clock skew 21.3 ps and port skew 11.7 ps at SS, 203.8 ps of clock latency (sign-off r28). r40's tree stage, which balances the spine's leaves to the partitions' registers: 97.8 ps at SS and 80.2 ps at FF on placement-estimated parasitics (the flat timing script on the tree database), forwarded clocks within 30.1 ps. r43b's final database of bb8fd79, ahead of the ECO: 124.5 ps at SS and 93.0 ps at FF (`make flat-timing`), forwarded clocks within 25.4 ps | r28, r39c, r40, r43 |
| partition utilization | 52% | 52.3% as the plan defines it (cells with scan flops, taps and macros in the core at the power-grid stage), 57.8% routed (`make targets` on r38a's database, which the credit rule of r39 leaves unchanged); 51.9% and 57.1% in r28, before the mends of r36 | r38a, r39 |
| die outline | from 52% partition utilization | partition 111.024 x 97.200 um; die 308.448 x 435.240 um (134,249 um2), frozen with the RTL at b8fbfab | r09, r11 |
| channels between partitions | at most 12 um | 10.1 um between rows; east and west strips 7.776 um, mirrored about the die centre from commit 062b74f (the east strip was 8.208 um before); widest 10.13 um on the routed top (`make targets`) | top floorplan, r11, r23, r26 |
| routing layers | partition M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6 with M6 supply pins; top routed on M2-M7 (1,057,055 um of wire, 119,275 um on M7, after r39c's detailed route) | r13, r39c |
| SLVT share | at most 32% of cells | `rtr_link` 4.0% routed (`make targets` on r38a's database); top 15.3% on r39c's `11_swap` database (`make targets`) | r38a, r39c |
| static IR drop | 2% (0.5% partition, 1.5% top) | partition 0.27% (1.87 mV) at 36.85 mW in the bench workload (sign-off r36); top sign-off on r39c's `11_swap` database: VDD 1.00%, VSS 0.85%, VDDPLL 0.02%, VSSPLL 1.09% against 1.5% | r36, r39c |
| payload throughput | at least 1150 Gb/s | 1152 Gb/s, bench workload run | bench at 3b40f61 |
| cells | about 210,000 placed | r39c: 312,484 in the routed router, 78,172 at the top and 8 x 29,289 in `rtr_link` (`make targets`, taps and fill aside); 69,478 placed at the top (11,549 taps besides). r40 on abd2b11: 49,714 cells synthesized at the top with buffers and ties aside, under sign-off's ceiling of 51,000 (size passes), and 61,149 placed (11,549 taps besides) | r39c, r40 |
| `NUM_VC` | 2 to 6, nearest 24,000 cells a partition | 2 (24,217 cells at 2, 26,309 at 3, 28,002 at 4) | r02 |

The run records are in `runs/`, with the run table in `runs/runs.rst`.

## Bench runs

The top-level testbench (`tb/`) drives all nine ports through independent link and node peer models
and checks every packet and reserved phit against a transaction-level reference model. Every run
below passed at `NUM_VC` 2 in the partition's sign-off run r36, whose bench is this one, and in
`signoff run signoff/gardena_rtr.toml --only lock,design,bench,mutants` at 46f12d7.

| run | what it covers |
|---|---|
| `workload` | nine-port permutation of 250-phit packets; prints `FIGURE payload_gbps` (1152); power workload |
| `reserved` | shared slots and next-hop selects, a node-injected connection, heads masked by reserved slots, reserved phits in unreserved slots (two on one link, so that its counter must read 2), for empty connections and with selects 3 to 7, which name no connection, traffic before the first commit, and a pin reset in the middle of a burst of reserved conflicts, after which the conflict counter must read 0 |
| `channels` | interleaved channels of one input to one output, random all-to-all traffic, all eight shadow tables written then node traffic, full buffers, several reads in one packet, round-robin order at one output between a link streaming six packets and the node port, every link output filled to the allowance of a credit every fourth cycle (58 entries) and, with two credits in every three cycles, to the whole shared part (126 entries), and waiting channels held to their private entries, and tp's dateline channel resuming on its last credits (8 entries) |
| `wrap` | one channel at one phit per cycle once the credit rule's ramp is over, through wrap links and the node port, the dateline rule, routing over large rings in every dimension |
| `pin_reset` | `rst_n` alone in mid-traffic and the first access after it |
| `core_reset` | loss of lock alone in mid-traffic at random phases, reserved slots kept, credits full afterwards; after the second reset, second-stage idles that echo the port's previous epoch, and the epoch's step at every core reset |
| `link_reset` | a peer's own reset in mid-packet and in a stream to the node, cut packets ending with a bad CRC, stale training idles ignored, the node output's 4 entries kept after grants for phits that never came |
| `pll_divider` | divider changes with `test_clk` held low, traffic resuming |
| `errors` | bit flips in configuration packets, passing and failing configuration packets in turn so that each verdict starts in every decoder entry, replies held by the node's credits and sent one phit a cycle once they return, CRC errors, lost and invented credits caught by the idle totals, buffer overrun, wrong head lengths, counter writes |
| `commit` | commits 1 to 19 cycles before a frame start, writes after an armed commit, a 128-slot frame |
| `align_first`, `align_last` | links 10 cycles apart with the named link earliest (D = 10) and latest (D = 0); `align_first` also names `tp` by a PHASE write and loses lock with `tp` named |

The link partition also has a bench of its own, `tb/rtr_link_tb.sv`, which drives one `rtr_link` at its
pins with the same link peer and stands in for the spine. It checks rules of the partition that the
spine's own behaviour hides, so that no router pin shows them. It is an `[[extra_bench]]` of
`signoff/rtr_link.toml`, and it counts toward that level's coverage and mutants but not at a release.
Its two runs take well under a second together.

| run | what it covers |
|---|---|
| `credits` | 60 credits for absent channels (codes 3 to 6 at `NUM_VC` 2) among the credits for 84 phits sent on channels 0 and 1. No credit for a channel at or above `NUM_VC` reaches `sp_credit_valid`, every other credit does, and the link stays up |
| `named_hold` | the named link stays in its first stage for 400 cycles with `sp_retrain` low after the first reset and again after a core reset alone, then comes up one epoch later once `sp_retrain` has been asserted |

Runs outside the sign-off list cover defects found after the freeze. `make defects` (in CI) builds
both benches, runs these, and runs `node_stream`, the two decoder runs and the four credit-rule runs
again on a copy of the RTL at `NUM_VC` 6 (`node_stream` also at 4). Each run failed on the RTL before
its mend (commits 5c50e4d, 83a289f, the two-window credit rule, 5ce7f66 and bb8fd79) and passes on it.

| run | bench | what it covers |
|---|---|---|
| `input_cuts` | top | 75 node-bound packets cut by yn training 1 to 25 cycles after their heads, each followed by a node-to-node packet on channel 0 and at the end a configuration read, so that no cut may cost the node output a credit |
| `cut_twice` | top | a 60-phit packet cut at xp and then at xn, with the two PHY latencies apart, then an 8-phit packet on the same channel, which must arrive whole |
| `turn_back` | top | a head routed back out of its own link on each of the eight links, discarded through its tail with its credits back, and the next packet on the channel delivered |
| `waiting_channel` | top | 300-phit packets on yp channels 0 and 1 for one node channel at L = 34, with the peer sending by the credit rule: all 600 phits within two ramps of the rule's model (`ramp_cycles`, one packet each, the second counted from the first's last phit) and one round trip (1,633 cycles) |
| `waiting_output` | top | the router sending on xp with the peer's dateline channel blocked while channel 0 sends 300 phits within the rule's ramp and 10 cycles (767 cycles) |
| `node_stream` | top | two 1,000-phit packets to one node channel with the node's credit one cycle after each phit, one phit per cycle after the credit rule's ramp (272 phits) |
| `moved_then_waits` | top | yp channel 1 toward a zn peer that returns no credit beside channel 0 streaming to the node, at L = 33 with the largest delays (`NUM_VC` 2) and channels 1 to 5 at L = 13 (`NUM_VC` 6): each waiting channel holds at most 10 entries and node channel 0 carries one phit per cycle |
| `stopped_stream` | top | zp shared at half rate by channel 0 and the dateline channel, whose peer then stops reading it, at L = 12 and 15 and `NUM_VC` 2 and 6: zp channel 0 goes on at one phit per cycle |
| `node_waiting` | top | node channel 1 toward a dead zn beside node channel 0 streaming to zp, and at `NUM_VC` 6 the node stopping one of two channels it reads at half rate: the moving channel keeps one phit per cycle in both directions |
| `never_moved` | top | one 1,000-phit packet on every yp channel for one node channel at L = 37 (`NUM_VC` 2) and 33 (`NUM_VC` 6) with the largest delays, and the router holding waiting channels on xp to their private entries |
| `reply_coord` | top | a read of COORD before and after a COORD write in one packet, and a read of ID before one, each reply's tail CRC matching its head as sent |
| `node_markers` | top | after power-up and a core reset, frame markers on `node_out_phit` only in the cycles of the links' markers |
| `config_behind_read` | top | a 4-phit packet of seven reads on node channel 0 and, 9 cycles behind its head, a 2-phit write packet on the same channel, with the node crediting each phit in the next cycle: the seven replies in order and a later read-back of the written COORD and RING, within 145 cycles of the read packet's head (also at `NUM_VC` 6) |
| `config_beside_node` | top | yp and yn stream 3-phit packets to the node while xp sends back-to-back 4-phit configuration packets of seven table writes to partition 0, with the node crediting each phit in the next cycle: the node output moves at least 0.95 phit a cycle over cycles 4,000 to 7,000, decoder and node together (1.000 at `NUM_VC` 2 and 6, against 0.715 and 0.557 before the mend), and the last written table words route reserved phits after a 16-slot commit. While xp streams, the node peer's credit-rule check counts channel 0's window as full, because the decoder's credits never pass the node |
| `reset_align` | top | links at every delay from 0 to the frame length less one after a core reset, with 16-, 8- and 12-slot frames, each aligned at its delay |
| `route_write` | partition | heads swept over the cycles around COORD and RING writes, each routed wholly by the old values or the new, and heads that COORD's move brings home presented as port 9 with the configuration flag and port 8 without |

The reserved bound (7 cycles from the alignment buffer to the transmit pin) and the credit bound (4
cycles from the buffer read) are assertions on the ports in every run. The bench judges the pins from
the second core clock edge after `rst_n` falls and writes every slot-table word before a commit, so
that the gate-level runs may start from any flop and SRAM state; all 24 passed on the partition in
sign-off run r13. The mutant draws catch 30 of 30 and 17 of 20 in `rtr_link` with the partition bench
(28 of 30 and 17 of 20 by the top-level bench alone, the figure that binds at a release; sign-off runs
r36 and r39), and 26 of 30 and 19 of 20 in `gardena_rtr` (`signoff run --only lock,design,bench,mutants`
at a93f625). Coverage is 98.8% of lines and 97.6% of branches in `rtr_link` (sign-off run r36), and
99.1% of lines and 97.8% of branches in `gardena_rtr` (`signoff run --only coverage` at a93f625); it
runs in CI. The bench does not exercise scan
shift or `test_mode`; the scan shift simulation (`make scan-sim`) shifts a pattern through every
chain of the final netlist instead, and passed on the routed partition (r09).

Mutants that survive, and why:

| level | mutant | reason |
|---|---|---|
| `rtr_link` | 94, alignment prime count | the port starts to read its alignment buffer 14 cycles after a core reset ends instead of 16. With D at most 10 every entry it then reads was written after the reset, so only the echo of a training idle in those two cycles differs, and the specification does not say from which cycle after a core reset a port takes its peer's idles |
| `rtr_link` | 96, 107, P1 loads and drop grants | change only P1 contents that the spine never forwards |
| `gardena_rtr` | 3, reply spacing | the reply source never presents a second reply packet ahead, which changes only the gap between reply packets, which the specification leaves free |
| `gardena_rtr` | 5, idle totals reset | the totals are also cleared while the link is down, so no idle is compared before they are zero |
| `gardena_rtr` | 16, counter clear address | adds a clear at a local address that the global map cannot reach |
| `gardena_rtr` | 17, decoder hold on every head | holds every presented head while the decoder has a backlog, the behaviour before bb8fd79. Sign-off's runs move no node traffic beside a configuration stream, and the design check allows at most 12 runs in the list. The defect run `config_beside_node` fails on it (0.715 phit a cycle at the node output, on a copy of the RTL with the mutation) |
| `gardena_rtr` | 20, SRAM write clock inverted | the write lands half a cycle later with the same values in a zero-delay simulation |
| `gardena_rtr` | 93 (control), adoption flag | the mutant takes the named link `tp` as already adopted after a core reset. A link is named only while PHASE is enabled, and the spine then raises `sp_retrain` in the first cycle after every core reset, so it reaches `tp` within 4 cycles, long before the 8-cycle settle and 16-cycle flush could let `tp` leave its first stage. The partition bench's `named_hold` run checks the rule at the partition's pins |

Counter saturation (mutant 111) is caught by a second count. Saturation at 2^32 events is not
simulated, because the bench may not reach inside the design and no run is long enough.

Two gaps of the bench are known and not closed. In `reserved`, the node phit that is to meet a link
phit at xp is timed from the slot's drive cycle, while the link peer sends at the slot's first
occurrence after one cycle, so where slot 130 falls in that gap the two phits never meet and the
case tests nothing; it was not checked which of the runs hit the gap. `core_reset` reads only xn's
buffer-full counter after each loss of lock, and no global counter.

## Tools

The flow needs the machine's installed tools: Yosys (with `read_slang`), OpenROAD, Verilator,
KLayout's Python module and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the
installed `signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts as signed off.
Sign-off judges power and static IR drop at both levels. At the top each partition counts with the
power of its own sign-off run and the PLL with its data sheet's 4 mW, and the supplies are fed at the
bump pads' points in `signoff/gardena_rtr_power.toml`, which `flow/power_sources.tcl` writes from the
grid. `make ir-check` is a cross-check of the top's drop with OpenROAD's psm, with each partition
lumped at its signed-off power. On a trial placement of the top with the present grid (run r29) it
reads 0.96% on VDD, 0.82% on VSS and 1.28% on VSSPLL at TT, against the top's 1.5%. Its cases are
in `tests/ir_check_test.sh`.
`make model` runs the protocol models with `rumur` from Debian's packages.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage at both levels, the partition through placement (which stops on a constraint that matches nothing, an unconstrained endpoint, a misplaced macro or an unconnected supply pin), early sign-off at both levels, and the floorplan, placement-gate and target checks with their bad cases |
| `make synth LEVEL=rtr_link` | synthesis of one level (`rtr_link` or `gardena_rtr`) |
| `make place LEVEL=rtr_link` | floorplan, power grid and placement with scan insertion, a checkpoint after each stage |
| `make cts`, `grt`, `route`, `final`, `eco` | clock tree, global route, detailed route and fill, final database with SPEF, netlist and GDS, and at the top the timing ECO, the fix stage and the threshold swaps on the routed database (`9_eco`, `10_fix`, `11_swap`, the stage that sign-off judges) |
| `make abstract` | the partition's LEF and timing views for the top from its final database, one corner per session |
| `make scan-sim LEVEL=rtr_link`, `make four-state` | the scan shift simulation of the final netlist, and the four-state reset check in Icarus |
| `make targets`, `make flat-timing` | the targets that sign-off does not measure, and flat timing, skew and the forwarded clocks across both levels |
| `make budgets` | each partition instance's margin against its constraint set on every interface, from flat timing |
| `make ir-check` | the top's static drop in OpenROAD's psm, a cross-check of sign-off's ir |
| `make clock-image LEVEL=... STAGE=5_cts` | a picture of a level's clock tree |
| `make handoff` | the hand-off views of both levels with their read-back checks and a manifest (`make handoff-test` shows the read-back failing on bad views) |
| `make model` | the Murphi models of the link protocol and the allocation pipeline |
| `make defects` | the defect runs of both benches, with `node_stream` also at `NUM_VC` 4 and 6 |
| `make num-vc`, `make align-links` | every bench run on a copy of the RTL at `NUM_VC` 6, and the alignment runs with each link named in turn (`+named=LINK`) |
| `make signoff` | both levels to GDS, the sign-off command at each level and every check above (hours); the partition is built at 8 threads and the top at 10 (`LINK_THREADS`, `TOP_THREADS`), the counts of their recorded runs, since a placement or route repeats exactly only at the same count |

A stage is rebuilt when the content of its inputs changes. `build/` may be a link to a cache folder.
The top's fix stage peaked at 44.2 GB on 10 threads (run r41), and on a 47 GB machine a partition's
detailed route beside it got it stopped by the kernel, so run nothing large beside that stage.
`.ci/run` took 34 minutes on 3 threads, with an empty `HOME`, in a clean clone of f361c5c, beside
the partition's rebuild on 10 threads, and all 12 steps passed. The later commits add the budget and
hand-off cases to CI, which passed when run by hand.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived budgets.
- `doc/interface.rst`: ports, phit and packet formats, registers, and the outcome wherever requests meet.
- `doc/integration.rst`: integration notes for the chip.
- `doc/design_review.rst`: the review table.
- `doc/protocol_models.rst`: the protocol models and what they leave out.
