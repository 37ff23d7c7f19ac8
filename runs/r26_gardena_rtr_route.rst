gardena_rtr: detailed route with a pass cap, and the partition signed off on the new RTL
========================================================================================

Run r26 takes run r25's global-route database of the top (RTL of commit 6ba7282, partition views
of run r21) through detailed routing, and signs the partition off again on the same RTL.

Partition sign-off on the RTL of 6ba7282
----------------------------------------

The top's ``levels`` check needs a passing run of the partition on the same GDS and RTL. Run r21's
sign-off of ``rtr_link`` read ``rtl/rtr_spine_cfg.sv`` among its inputs (the partition is tested
where it stands, by the top's bench), and commit 6ba7282 changed that file, so the partition was
signed off again, with its r21 layout unchanged
(``signoff run signoff/rtr_link.toml --out build/signoff/rtr_link -j 3``, 58 minutes, beside the
top's detailed route):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       17 of 17 items passed
   figures: bench_payload_gbps=1152 bench_cycles=3923 synth_cells=24810 die_area_um2=10792
   core_area_um2=10346 cell_area_um2=5171.3 wire_length_um=1.8656e+05 power_mw=36.481 period_ns=1
   setup_slack_ns=0.007879 hold_slack_ns=0.000737 timed_endpoints=25930 exceptions=8
   excepted_endpoints=88 max_delays_ns=1
   SIGNOFF PASS rtr_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure equals run r21's. Coverage of the partition's RTL is 98.8% of lines and 97.6% of
branches; 93.3% of the mutants and 85.0% of the control mutants were caught.

Detailed route
--------------

Run r25's detailed route (12 threads, no cap on its passes) left 50 violations after 107 minutes in
five passes, then 24, 21 and 21, and was still working on those 21 when the session ended, with
no database written. The router's default is 64 passes, so the top now caps them at 12
(``flow/gardena_rtr/route.tcl``, commit 749a9a9), and what is left goes to the ECO stage's route.
Run r26 started at 02:15 on 14 threads
(``make -o build/rtr_link/8_final.odb route LEVEL=gardena_rtr THREADS=14``; the ``-o`` keeps the
partition's database, whose route stamp changed with ``flow/route.tcl``).

The first two passes left the same counts as r25's (28,992 and 6,674), in 23 and 41 minutes (38 in
r25; the partition's sign-off shared the machine).

.. code-block:: text

   pass           1       2      3     4     5     6     7     8     9    10    11    12
   violations  28992   6674   5767   339    50    24    21    21    18    18    18    18
   minutes        23     41     30    17     7    19    11     8     6     9    12     7

From the sixth pass on, the router's CPU time equals its elapsed time: it works on a few places,
one thread at a time. Detailed routing took 3 hours 9 minutes and the stage 11,642 s, at up to
23.9 GB. No antenna violation was found, so no diode was added. The wire is 875,751 um long
(M2 104,063, M3 288,433, M4 136,677, M5 209,228, M6 33,148, M7 104,200 um), with 724,624 vias;
166,769 fill cells were placed.

The 18 violations left are all on clock nets (``reports/route_drc.rpt``):

.. code-block:: text

   12  Rect Only, M5   clk_tap_y_clk   three places near y = 163.5 um, three markers each
    3  Rect Only, M5   clk_core        near (154.1, 32.0) um
    3  M3, M4          pll_bypclk      at the PLL's pins, against its obstructions and VDD

The first two are nets of the top's own trunk, routed with the tree's double-width rule; a marker a
few nanometres across where two wide shapes meet points at the jog of a wide wire, which M5's
rectangle-only rule forbids. They go to the ECO stage, whose route takes that rule off the nets that
keep their wires.

Final database
--------------

``make final`` (250 s) wrote the database, its parasitics and the GDS; the picture is
``images/r26_gardena_rtr_final.png`` (outlines and M7: the partitions' M7 straps, the spine's column
filled with cells and fill, the PLL at the south). Timing from the flow's own extraction:

.. code-block:: text

   ss  setup WNS    -67.7 ps  TNS      -4002.0 ps
   ss  hold  WNS     -4.4 ps  TNS        -10.2 ps
   ff  setup WNS    174.2 ps  TNS          0.0 ps
   ff  hold  WNS    -12.5 ps  TNS        -41.8 ps

   u_spine.u_alloc.g_input[1].u_input.g_arbiter.u_arbiter.priority_mask[1]_reg/CLK   552.5
   ...  27 stages of the allocator's loop
   u_spine.u_alloc.g_input[0].u_input.last[0]_reg/D                                  1535.7
   capture clock 472.4 ps, reconvergence pessimism 48.7 ps               slack -67.7 ps

Routed parasitics cost 16 ps against the global route's estimate (-51.5 ps). The worst paths are
still the allocator's loop from one input's arbiter or an output's state into an input's ``last``
and ``remaining`` registers, and their capture clocks arrive about 80 ps before their launch clocks
on the same spine register tree. 130 pins are over the 320 ps slew limit at SS, 78 of them the
AO222 loads of one BUFx10 from placement (``place13644``, 407 ps at the far loads).
The design area is 96,526 um2, 73% of the core with partitions and PLL.

The project's own target checks
-------------------------------

``make targets`` on the two final databases (the partition's of r21, the top's of r26):

.. code-block:: text

   FAIL    utilization  62.2% of the core (target 52%, within 3 points)
   PASS    channels     26 channels, widest 10.13 um (u_link_xn to u_link_yn), 0 over the 12 um limit
   PASS    slvt         rtr_link 2.9%, 994 of 34490 cells (at most 32%)
   PASS    slvt         gardena_rtr 13.6%, 8316 of 61312 cells (at most 32%)
   PASS    cells        337232 placed: 61312 at the top + 8 x 34490 in rtr_link (about 210000 asked, +61%; not judged)

The cell counts are of the routed databases, clock-tree, hold and repair buffers included; at
placement they were 53,225 at the top and 25,010 in the partition (253,305 in all).

The top's first full sign-off run
---------------------------------

``signoff run signoff/gardena_rtr.toml --out build/signoff/gardena_rtr -j 8`` on the final database,
started at 05:39, beside the partition's second sign-off run (below) and the ECO stage. Checks
reported by 06:50:

.. code-block:: text

   PASS  lock, design, bench (16 of 16), coverage
   pass  antenna, size, placement, structure, grid, equiv, gatesim, parasitics, corners
         (reported FAIL only for their pending rows, under which nothing fails now)
   OPEN  crossings    8 of 9: 168 paths from bits 2 to 0 of the partitions' spine phit, unclocked
   OPEN  power, ir    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout,
                      with a power above zero
   OPEN  electrical   slew/func/SS: 129 pins over; worst _51065_/Y 0.3941 ns (at most 0.32)
                      port_buffers: ref_clk meets logic with no buffer or pad between
   OPEN  slack        setup/func/SS: -0.067707 ns, 189 of 23057 endpoints, -4.073 ns in all
                      hold/func/FF: -0.006304 ns, scan_in[32] to u_spine.u_node.pin_next[1]_reg/SI
                      hold/shift/SS: -0.64015 ns, u_spine.u_reset.cfg_run_ref_reg/QN to
                      u_spine.u_reset.u_cfg_sync.stage1_reg/D; 98 endpoints
   OPEN  routing      Rect_Only/M5: 15 (clk_core, clk_tap_y_clk); Metal_Spacing/M5: 1 and Short/M3,
                      M4: 1 each (pll_bypclk at the PLL's pin)

- The crossings are the partition's credit field, which it always sends as zero; synthesis ties
  the three bits low inside the partition. Commit 370d898 lists them as static, and
  ``--only crossings`` then passed every item.
- Power and IR drop stop on the locked SRAM powers: at the top, the SRAMs are inside the hardened
  partition and not macros of the top's layout. This stands open as a ``tool:`` item.
- In shift mode the reference domain is clocked straight from ``test_clk`` through its clock
  multiplexer (95 ps), while the core domain's registers are clocked through the PLL's bypass and
  the whole core tree (535 ps). The reset synchronizers' first stages, which are not on a scan
  chain, capture from the reference domain and miss hold by up to 640 ps. Not changed in this run.

The partition's second sign-off run
-----------------------------------

The top's GDS target streamed the partition's GDS again from its unchanged DEF (11 s), and the new
file differs in its bytes from the one that the partition's first r26 run read. The partition was
signed off once more on the new file, so that the top's ``levels`` check finds a run on this GDS
(``-j 3``): ``SIGNOFF PASS rtr_link: 28 passed``, every figure unchanged.

Scan shift and flat timing
--------------------------

The scan shift simulation stopped at build on a missing model: the routed netlists use 206 ICGx4
clock gates, and its models had ICGx1 only. With every size modelled (commit 457c42f), the shift
passed through all 36 chains of the top (built in 286 s, shifted in 15 s) and all 4 of the
partition.

``make flat-timing`` on the two sign-off runs, SS functional session:

.. code-block:: text

   setup: WNS -67.7 ps, TNS -5859.8 ps over the router
   FAIL    setup        SS func: worst -62.2 ps through a partition pin, 182 of 6233 endpoints negative
   hold: WNS -20.2 ps, TNS -167.0 ps over the router
   PASS    hold         SS func: worst 11.1 ps through a partition pin, 0 of 6233 endpoints negative
   earliest 415.2 ps at u_link_yp/u_align.entries[1861]_reg/CLK, latest 575.3 ps at
   u_spine.u_node.u_pool.entry_payload[106]_reg/CLK, from u_pll/CLKOUT with derates
   FAIL    skew         SS: 160.1 ps, latest late arrival less earliest early one (at most 100.0 ps)

The worst path through a partition pin is the configuration read chain, from
``u_link_xn/sp_cfg_rvalid_reg`` through four OA211/OR3 stages of about 155 ps each into
``u_spine.u_cfg.read_capture[30]_reg``, whose clock arrives 56 ps before the partition's.

The other three flat sessions:

.. code-block:: text

   PASS    setup        SS shift: worst 2184.1 ps through a partition pin
   FAIL    hold         SS shift: worst -4.3 ps through a partition pin, 8 of 6233 endpoints negative, -12.5 ps in all
   PASS    setup        FF func: worst 313.4 ps through a partition pin
   PASS    hold         FF func: worst 9.4 ps through a partition pin, 0 of 6233 endpoints negative
   PASS    skew         FF: 96.9 ps, latest late arrival less earliest early one (at most 100.0 ps)
   PASS    setup        FF shift: worst 2481.9 ps through a partition pin
   FAIL    hold         FF shift: worst -22.5 ps through a partition pin, 1044 of 6233 endpoints negative, -9225.8 ps in all

In shift mode the link input ports (``link_tn_rx_phit[135]`` first) miss hold into the partitions'
align registers: the shift constraints give the ports a minimum input delay of 0 against a clock
that reaches the partitions' registers late.

Later checks of the top's run
-----------------------------

.. code-block:: text

   OPEN  rtl    registers: 3075 of 10131 registers' next states differ from the RTL
                macros: 82 of 2809 macro inputs differ from the RTL: u_link_zp/cfg_rst_n, u_link_zp/rst_n, ...
                note: 432 registers of the RTL have no partner: u_spine.u_node.delay_load[2], link_cfg_rst_n[3], link_rst_n[3], ...
                note: 279 registers of the final netlist have no partner: u_spine.u_alloc.g_input[0].u_input.count_grant[0], ...
   OPEN  drc    rule/M4.W.3: 11, M5.W.3: 3, M7.W.3: 4 (width an even integer multiple of the minimum)
                rule/M5.AUX.3: 6, M6.AUX.3: 8 (may not bend); rule/M9.W.5: 1 (M9 over 2000 nm) at (154.12, 43.37)
                gds/cells: rtr_link is not drawn as in its library
                note: the deck ran on 273 of the die's 1364 windows

Equivalence between the synthesized and final netlists passed, so the ``rtl`` misses come from
pairing the RTL's registers with the netlist's: duplicated registers that synthesis merged have no
partner, and their loads then differ. This was not looked into further. Most DRC markers lie where
the clock trunk's double-width wires run (y = 163.5 um, the x row's tap, and y = 331.8 um).

The run ended after 12,287 s:

.. code-block:: text

   SIGNOFF FAIL gardena_rtr (not signed off): 6 passed; failed: gatesim, size, equiv, structure,
   placement, macros, grid, antenna, corners, parasitics, sdc, constrained, exceptions; open: rtl,
   crossings, routing, power, ir, drc, lvs, slack, clocks, electrical, levels, record

Every "failed" check failed only on its pending row, under which nothing fails now; those rows are
removed. mutants passed. clocks: slew 211.6 ps at TT (at most 60) at the reference domain's
``pll_div`` registers, 26 pins. levels: the top's run began before the partition's second run,
on the GDS streamed again, had passed.

ECO stage on r26 (running at the end of the session)
----------------------------------------------------

repair_design mended 50 slew violations; useful skew kept 28 groups (89 registers); setup repair
(437 cells resized, 49 pin swaps) ended at WNS -13.9 ps with 7 endpoints left, by the resizer's
estimate; hold repair added 157 buffers. Its detailed route was at 6 violations at 09:15 when this
record was written. The stage finished later and wrote its database; its results are in record r27.
