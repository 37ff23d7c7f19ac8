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
The top's routed picture is `runs/images/r39c_gardena_rtr_fix.png` (run r39c's fix-stage database:
partition and PLL outlines, spine cells), and r40's clock tree is `runs/images/r40_gardena_rtr_cts_clock.png`.

**This design is not signed off.** The RTL of abd2b11 mends a hang of the configuration decoder
behind a read packet (5ce7f66) and brings the synthesized top under sign-off's cell ceiling with
changes that keep every port's behaviour (60df16b, abd2b11): 49,714 cells against 51,000. On that RTL
the link partition `rtr_link` was rebuilt and signed off (SIGNOFF PASS rtr_link, 29 checks, setup
+10.0 ps, hold +8.4 ps, 36.55 mW; run r40), and the top passes lock, size, design, bench, coverage
and mutants. Its new layout, run r40 (`runs/r40_decoder_and_area.rst`), was not finished. It
reached global route with no overflow and was stopped at the start of detailed route, so no layout
check has been run on the present RTL. Setup misses in the allocator's one-cycle loop by 62.8 ps at
placement with ideal clocks and by 63.5 ps at global route, against 19.8 and 48.1 ps in r39c, and
hold meets there. The tree, now balanced to the partitions' registers, puts
the skew across both levels at 97.8 ps at SS on placement-estimated parasitics, with no clock pin
over 45 ps of slew at TT.

A `make signoff` run of 709753d from a clean checkout took the top through r40's flow to its
`11_swap` database and failed on four items that `signoff/pending` did not list (run r41,
`runs/r41_signoff_faults.rst`). Crossings named registers that abd2b11 had renamed, which 56b42ce
mends. Two pins missed the 320 ps slew limit at SS by 33 ps, and one M4 marker, in routing and in
DRC, lay between a wire leaving `u_link_yp`'s pins and a via pad of a VDD strap on M5. The top's grid
now keeps its M5 straps out of a 3 um strip beside every partition's pin edges, and the fix stage
speeds up the drivers that still miss slew on its own extraction and routes marked nets again
(4ca8c0e). With these changes r41 routed the top with no marker through its ECO stage, and sign-off's
routing and drc find no M4 marker on its `8_final` database. Its fix stage, which routes every net
again, had not ended, so the slew and M4 items stay in `signoff/pending` with the 709753d run's
figures until a layout of the top reaches its `11_swap` database with these changes.

The last finished layout of the top is r39c, of the RTL of 9348d17 (`runs/r39_credit_window.rst`),
judged in split sign-off runs on its `11_swap` database, whose figures the table below gives. There
every other check that applied passed, and these missed. Setup missed by 20.6 ps at SS on 35
endpoints (TNS -0.203 ns), all in the allocator's one-cycle loop; closing it needs the allocator's
RTL change described under "RTL freeze". The synthesized top had 57,500 cells. The wire from the
PLL's `LOCK` to its synchronizer has no timing bound, because the PLL's Liberty view gives `LOCK` no
timing arc. Three clock pins in the node port saw 61.7 ps of clock slew at TT, against 60 ps. Flat
timing across both levels missed too: skew was 209.6 ps at SS against 100 ps, and 11 paths from the
partitions' pins into the spine missed setup by up to 10.9 ps. The swaps of r39c's `11_swap` stage
are kept in `flow/gardena_rtr/r39c/swap.tcl`, which the flow read as `flow/gardena_rtr/swap.tcl` from
b8df955 to 7f48d33. The flow now keeps only the swap of the PLL request register, since the other
names an inverter of that netlist. The open items are listed in `signoff/pending`.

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
cells from an output's masked_reg to an input's state. Closing it needs a change of the allocator's
RTL, each channel's next request prepared for both outcomes of its own grant as its next states
already are (record r04), with record r35 as its reason; it is not made yet.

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
| core clock, setup at SS | 1.0 GHz with 30 ps uncertainty and 5% derate | `rtr_link` sign-off: setup slack +10.0 ps (r36, r38, r39). Top sign-off: -20.6 ps on 35 endpoints, TNS -0.203 ns, all in the allocator's one-cycle loop (r39c, `11_swap` database); -26.05 ps in r37 on the RTL before the credit rule. Flat across both levels: -10.9 ps on 11 paths from the partitions' pins into the spine (`make flat-timing`, r39c). r40 on abd2b11's RTL, not yet routed: -62.8 ps placed with ideal clocks, -102.8 ps after the tree and -63.5 ps at global route, in the same loop | r36, r37, r39, r39c, r40 |
| hold at FF | 8 ps uncertainty | `rtr_link` sign-off: +8.4 ps (r36, r38, r39). Top sign-off: every hold item passed in both modes at both corners (r39c, `11_swap` database, after its threshold swaps mended a 14.9 ps shift-mode miss). Flat: hold through the partitions' pins met; shift-mode hold -11.6 ps at SS elsewhere in the router, not traced (r39c). r40: -13.6 ps at FF after the tree between stages of the credit histories, +5.1 ps at FF and +6.6 ps at SS after the repair at global route, by the flow's own report | r36, r39, r39c, r40 |
| reference clock | 100 MHz, asynchronous | constrained; crossings bounded by maximum delay | early sign-off in CI |
| modes | functional, and scan shift at 200 MHz | SDC for both modes at both levels; four scan chains in the partition and four in the spine, 36 chain pairs at the top | r09, r11 |
| port delays | 400 ps links, 500 ps node | in the SDCs from the mean clock arrival, read again after the tree | r09 |
| skew | 100 ps across both levels | 209.6 ps at SS and 140.9 ps at FF across both levels from the PLL output, earliest 352.8 ps at a partition register and latest 562.4 ps at the spine's node pool (`make flat-timing` on r39c's sign-off runs); forwarded clocks within 28.3 ps of their ports' mean register arrival. Partition: clock skew 21.3 ps and port skew 11.7 ps at SS, 203.8 ps of clock latency (sign-off r28). r40's tree stage, which balances the spine's leaves to the partitions' registers: 97.8 ps at SS and 80.2 ps at FF on placement-estimated parasitics (the flat timing script on the tree database), forwarded clocks within 30.1 ps | r28, r39c, r40 |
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
both benches, runs these, and runs `node_stream` and the four credit-rule runs again on a copy of the
RTL at `NUM_VC` 6 (`node_stream` also at 4). Each run failed on the RTL before its mend (commits
5c50e4d, 83a289f and the two-window credit rule) and passes on it.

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
| `reset_align` | top | links at every delay from 0 to the frame length less one after a core reset, with 16-, 8- and 12-slot frames, each aligned at its delay |
| `route_write` | partition | heads swept over the cycles around COORD and RING writes, each routed wholly by the old values or the new |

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
`.ci/run` took 34 minutes on 3 threads, with an empty `HOME`, in a clean clone of f361c5c, beside
the partition's rebuild on 10 threads, and all 12 steps passed. The later commits add the budget and
hand-off cases to CI, which passed when run by hand.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived budgets.
- `doc/interface.rst`: ports, phit and packet formats, registers, and the outcome wherever requests meet.
- `doc/integration.rst`: integration notes for the chip.
- `doc/design_review.rst`: the review table.
- `doc/protocol_models.rst`: the protocol models and what they leave out.
