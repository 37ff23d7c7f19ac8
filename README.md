# gardena-rtr

gardena-rtr is the 4D-torus router of a supercomputer node chip. It has eight link ports (plus and
minus in x, y, z and t) and one node port, each moving one 136-bit phit (128 payload and 8 control
bits) per cycle in each direction at 1.0 GHz, 1.15 Tb/s of payload in all. Best-effort wormhole
packets on `NUM_VC` virtual channels share the links with a compiled schedule of reserved slots. The
design is built in ASAP7 at two levels: the link partition `rtr_link`, hardened once and placed eight
times, and the top `gardena_rtr`, which holds the spine (crossbar, switch allocator, node port,
configuration decoder, reset sequencer) and the PLL.

![gardena_rtr placed](runs/images/r06_gardena_rtr_place.png)

The picture is the placed router from run r06: eight partitions in four rows either side of the
spine, the PLL at the south end of the spine with the node units just north of it.

**This design is not signed off.** Both levels have been synthesized and placed, and the top misses
the 1.0 GHz clock by 381 ps in the spine's allocator. Clock trees, routing, scan insertion and the
full sign-off run have not been made yet. The open items are listed in `signoff/pending`.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz with 30 ps uncertainty and 5% derate | `rtr_link` placed: WNS +11.9 ps, TNS 0; top placed: WNS -381.3 ps, TNS -184.2 ns, all in the spine's allocator loop (ideal clocks, no scan flops) | r05, r06 at 071b121 |
| hold at FF | 8 ps uncertainty | not measured (no clock tree) | |
| reference clock | 100 MHz, asynchronous | constrained; crossings bounded by maximum delay | early sign-off in CI |
| modes | functional, and scan shift at 200 MHz | SDC for both modes at both levels; scan chains not inserted yet | |
| port delays | 400 ps links, 500 ps node | in the SDCs from the mean clock arrival; early sign-off `sdc` passes | CI |
| skew | 100 ps across both levels | not measured (no clock tree) | |
| partition utilization | 52% | 51.6% placed | r05 |
| channels between partitions | at most 12 um | 10.1 um between rows; 7.8 um strips at the east and west edges | top floorplan, r06 |
| routing layers | partition M1-M6, top M1-M7, M8-M9 power | set in the flow; not routed yet | |
| SLVT share | at most 32% of cells | `rtr_link` 2.2%, top level 8.3%, placed | r05, r06 |
| static IR drop | 2% (0.5% partition, 1.5% top) | not measured | |
| payload throughput | at least 1150 Gb/s | 1152 Gb/s, bench workload run | bench at 787e4bb |
| cells | about 210,000 placed | 254,284: 8 x 24,830 in `rtr_link` and 55,644 in the top, placed (taps not counted) | r05, r06 |
| `NUM_VC` | 2 to 6, nearest 24,000 cells a partition | 2 (24,217 cells at 2, 26,309 at 3, 28,002 at 4) | r02 |

The run records are in `runs/`, with the run table in `runs/runs.rst`.

## Bench runs

The top-level testbench (`tb/`) drives all nine ports through independent link and node peer models
and checks every packet and reserved phit against a transaction-level reference model. Every run
below passed in `signoff run signoff/gardena_rtr.toml --only lock,design,bench,mutants` from a clean
clone of cc0d88a, at `NUM_VC` 2 (the RTL and bench are unchanged since).

| run | what it covers |
|---|---|
| `workload` | nine-port permutation of 250-phit packets; prints `FIGURE payload_gbps` (1152); power workload |
| `reserved` | shared slots and next-hop selects, a node-injected connection, heads masked by reserved slots, reserved phits in unreserved slots and for empty connections, traffic before the first commit |
| `channels` | interleaved channels of one input to one output, random all-to-all traffic, all eight shadow tables written then node traffic, full buffers, several reads in one packet |
| `wrap` | one channel at one phit per cycle through wrap links and the node port, the dateline rule, routing over large rings in every dimension |
| `pin_reset` | `rst_n` alone in mid-traffic and the first access after it |
| `core_reset` | loss of lock alone in mid-traffic at random phases, reserved slots kept, credits full afterwards |
| `link_reset` | a peer's own reset in mid-packet, cut packets ending with a bad CRC, stale training idles ignored |
| `pll_divider` | divider changes with `test_clk` held low, traffic resuming |
| `errors` | bit flips in configuration packets, CRC errors, lost and invented credits caught by the idle totals, buffer overrun, wrong head lengths, counter writes |
| `commit` | commits 1 to 19 cycles before a frame start, writes after an armed commit, a 128-slot frame |
| `align_first`, `align_last` | links 10 cycles apart with the named link earliest (D = 10) and latest (D = 0) |

The reserved bound (7 cycles from the alignment buffer to the transmit pin) and the credit bound (4
cycles from the buffer read) are assertions on the ports in every run. The mutant draws catch 28 of 30
and 17 of 20 in `rtr_link`, and 26 of 30 and 17 of 20 in `gardena_rtr`. Coverage passed its 90% bars
in a separate run at both levels; it joins CI at RTL freeze. Scan shift and `test_mode` are not
exercised by any run yet.

Mutants that survive, and why:

| level | mutant | reason |
|---|---|---|
| `rtr_link` | 22, credit codes above `NUM_VC` | the spine drops such credits, so no port shows the difference |
| `rtr_link` | 25, named link held until adoption | the spine's retrain level holds the link in every tested sequence |
| `rtr_link` | 94, alignment prime count | would need stale alignment entries to act after a core reset; no port sequence found |
| `rtr_link` | 96, 107, P1 loads and drop grants | change only P1 contents that the spine never forwards |
| `gardena_rtr` | 3, reply spacing | changes only the gap between reply packets, which the specification leaves free |
| `gardena_rtr` | 5, idle totals reset | the totals are also cleared while the link is down, so no idle is compared before they are zero |
| `gardena_rtr` | 16, counter clear address | adds a clear at a local address that the global map cannot reach |
| `gardena_rtr` | 20, SRAM write clock inverted | the write lands half a cycle later with the same values in a zero-delay simulation |
| `gardena_rtr` | 92, 99, 110 | named link `tp` after a core reset, output arbiter fairness, counter saturation at 2^32 events: no run yet |

## Tools

The flow needs the machine's installed tools: Yosys (with `read_slang`), OpenROAD, Verilator,
KLayout's Python module and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the
installed `signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts as signed off.
`make model` runs the protocol models with `rumur` from Debian's packages.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, the partition through placement, early sign-off at both levels, and the floorplan check with its bad cases |
| `make synth LEVEL=rtr_link` | synthesis of one level (`rtr_link` or `gardena_rtr`) |
| `make place LEVEL=rtr_link` | floorplan, power grid and placement, with a checkpoint after each stage |
| `make abstract` | the partition's LEF and timing views for the top, one corner per session |
| `make model` | the Murphi models of the link protocol and the allocation pipeline |
| `signoff run signoff/gardena_rtr.toml` | the full sign-off of a level |

A stage is rebuilt when the content of its inputs changes. `build/` may be a link to a cache folder.
`make ci` took about 30 minutes on 6 threads in a clean clone, 14 of them in the top level's mutant runs.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived budgets.
- `doc/interface.rst`: ports, phit and packet formats, registers, and the outcome wherever requests meet.
- `doc/integration.rst`: integration notes for the chip.
- `doc/design_review.rst`: the review table.
- `doc/protocol_models.rst`: the protocol models and what they leave out.
