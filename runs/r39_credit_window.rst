The two-window credit rule laid out at the top
==============================================

Commit 8fa0859 replaced the credit rule's 128-cycle hold with an allowance of 2 + 3 s + r, from a
channel's credits of the last 32 and 128 cycles, and sized the node port at 14 + 4 ``NUM_VC``
entries (specification, section "Input buffer and PHY latency"). The rule lives in each output's
credit mirror in the spine, so run r39 lays out the top again from synthesis on the partition's
views of r38, at 10 threads as r37 and r38. The partition is not laid out again.

Rule and testbench
------------------

Two drafts of the rule were tried on the bench before it landed, and neither was laid out. A single
window of 32 cycles at 4 entries a credit settled into bursts once the round trip passed about 75
cycles: a stream stalled in every gap of its own credits, and the gap came back a round trip later.
The workload run carried 1,473 of 2,000 phits on each link output (881 Gb/s against the 1,150 Gb/s
goal). A single window of 128 cycles at one entry a credit never stalled once streaming, but a fresh
stream then grew by only a few phits a round trip and never reached one phit per cycle at a round
trip of 125. The landed rule keeps both: the long window carries a steady stream through its own
gaps, and the short window's weight sets the ramp. The node port's base of 4 entries came from the
second draft, whose base of 2 stopped the configuration decoder on any packet longer than 2 phits.

The four runs that the change answers fail on the RTL before it and pass on it (``make defects``):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - run
     - RTL before 8fa0859
     - 8fa0859
   * - ``moved_then_waits``
     - zn took 10 and 50 entries; node channel 0 at 0.908 and 0.805 phits per cycle (``NUM_VC`` 2
       and 6)
     - 3,000 of 3,000 at both; waiting channels hold at most 10 and 7 entries
   * - ``stopped_stream``
     - the dateline channel took 83 entries; zp channel 0 at 0.912 and 0.736 (L = 15)
     - 1,000 of 1,000 at L = 12 and 15; the dateline channel holds 43 and 44
   * - ``node_waiting``
     - zp channel 0 at 0.875 and node channel 0 at 0.182 (``NUM_VC`` 6)
     - 1,000 of 1,000 both ways; the waiting injection channel holds 6
   * - ``never_moved``
     - xp's waiting channels held 10 entries each
     - they hold their 2 private entries; the link runs gap-free from the rule's ramp on

The fresh stream's slower ramp, about six round trips against one, makes ``waiting_channel`` and
``waiting_output`` miss their bounds (1,166 cycles against 957 and 554 against 429). They keep
their bounds and run in ``make defects`` as listed misses. The bench's sign-off list passes (12
runs, workload 1,152 Gb/s). Sign-off's mutant check drew 30 mutants from the new RTL, and the
benches first caught 25 of them, one short of the bar. The channels run no longer filled an
output's whole shared part, and survivor 13 (output 6's shared part counted 2 entries high) lived
on that. 73d9053 fills it again and also catches control survivor 108 in ``link_reset``.

Partition
---------

The partition's synthesis gives the same 25,010 cells from the new package, so its r38 database and
views stand. ``signoff run signoff/rtr_link.toml -j 3`` on 73d9053, with the new testbench, took
2,054 s:

.. code-block:: text

   SIGNOFF PASS rtr_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_payload_gbps=1152 ... power_mw=36.554 period_ns=1 setup_slack_ns=0.009975
            hold_slack_ns=0.008417 timed_endpoints=26760

Every figure of the layout equals r38's. Power reads 36.554 mW against 36.851 mW, from the
workload's activity on the new bench.

Top layout
----------

``make eco LEVEL=gardena_rtr THREADS=10`` from synthesis. A first start on the one-window draft was
stopped in its clock-tree stage when that draft failed on the bench. Run r39a then laid out
8fa0859's RTL through global route:

.. code-block:: text

   synthesis      61,339 cells (14,543 flops), 9,135.5 um2                              131 s
   placement      setup -1.7 ps, TNS -13.4 ps (ideal clocks); 68,971 cells, 74.2%      1,277 s
   clock tree     setup -43.5 ps, TNS -7,897.5 ps; hold +5.0 ps SS, +1.9 ps FF        4,779 s
   shift hold     hold +6.6 ps SS, +6.0 ps FF in shift mode                             219 s
   global route   setup -92.0 ps, TNS -3,158.8 ps; hold +4.6 ps SS, -4.7 ps FF;       2,775 s
                  no overflow, M2 29.3%, M3 38.4% used

Against r38 (55,291 cells, 10,719 flops, 72.3% at placement), the credit records add 3,824 flops
and 13,680 cells at placement, and utilization rises by 1.9 points in the frozen outline. Setup at
placement is -1.7 ps against -30.0 ps, and after the tree -43.5 ps against -63.8 ps. At global
route the two worst paths were new, in the credit rule's own logic:

.. code-block:: text

   Startpoint: u_spine.u_alloc.g_output[0].u_output.credit_valid_reg   clock 543.8 ps
   Endpoint: u_spine.u_alloc.g_output[0].u_output.shared_free[0]_reg    clock 455.4 ps
    23 cells, 973.5 ps of data, setup 23.0 ps                           slack -92.0 ps

The credit's decode fed the update of both window counts, the allowance's sum and its comparison
with the occupancy after returns, all before the grant's late choice, and the credit register's
clock arrived 88 ps after the capture clock. Commit 778f35a compares the allowance from registers
instead: a credit of this cycle adds 4 to the allowance and takes one entry from the occupancy, and
a refund takes one, so the registered margin of the allowance over the held occupancy is compared
with a constant for each count, and the late credit and refund only pick the constant. The rule is
unchanged (the 12 sign-off bench runs give the same cycle counts, and an exhaustive check of both
comparisons over every reachable case found no difference). The next worst path, -46.8 ps, was the
allocator's loop from output 0's ``private_free[1]`` to input 2's ``last[0]``. r39a was stopped in
detailed route, and run r39b lays out 778f35a's RTL from synthesis (62,366 cells, 9,239.3 um2).

.. figure:: images/r39_gardena_rtr_place.png

   r39a's placement: the spine between the partition columns, densest in its lower half, where the
   allocator and crossbar sit.

Run r39b and r39c
-----------------

``make eco LEVEL=gardena_rtr THREADS=10`` from synthesis on 778f35a (r39b) placed at -14.4 ps with
ideal clocks, and again from output 0's ``credit_valid_reg`` to its ``shared_free[0]_reg``, now
through the other use of the credit in the same cycle: the occupancy after returns, each channel's
share of the pool, their sum and its comparison with the pool (957.6 ps of data). With the credit
register's clock 88 ps late, as in r39a, it would have come back near -100 ps after the tree.
Commit 9348d17 sums the pool's use from the held occupancy instead: a return frees a shared entry
while its channel still holds one, so every comparison for each count of returns and freed entries
comes from registers and the returns only select. The 12 sign-off runs again give the same cycle
counts, and an exhaustive check of the pool and private decisions found no difference. r39b was
stopped in its clock tree, and run r39c lays out 9348d17 from synthesis:

.. code-block:: text

   synthesis      61,931 cells (14,543 flops), 9,195.4 um2                              137 s
   placement      setup -19.8 ps, TNS -39.0 ps (ideal clocks); 69,478 cells, 74.2%     1,315 s

   clock tree     setup -65.1 ps, TNS -11,544.5 ps; hold +5.9 ps SS, +2.4 ps FF       3,639 s
   shift hold                                                                             160 s
   global route   setup -48.1 ps, TNS -5,681.8 ps; hold +6.0 ps SS, +5.2 ps FF;       1,751 s
                  no overflow, M2 29.7%, M3 39.0% used

At placement no path through a credit is among the worst any more. The worst, -19.8 ps, runs from
the node output's ``link_up`` to the reply input's ``last``, and the next ones from output 4's
``shared_free[1]`` to inputs 2 and 7: the allocator's one-cycle loop, as in r37 and r38 (-30.0 ps
placed there). After the tree a credit path leads again, by a little: -65.1 ps from output 1's
``credit_vc[2]`` register to its ``short_credits[6]``, the 32-cycle window's count, ahead of the
allocator's loop at -61.6 ps (output 6's ``private_free[1]`` to the reply input's ``last``). That
path is the count's plain update, which nothing reads before the next edge, but the decoded credit
now fans out to every selection of the mirror, and placement buffered it through three cells
(254 ps) before the adder, against a launch clock 77 ps after the capture clock. The ECO stage
repairs such paths by sizing and buffering. The window counts could also be updated from a
registered copy of the decoded credit, which the allowance would then have to add back; that RTL
change is not made. Global route's repair took it out of the worst paths: at global route every one
of them is the allocator's loop again, -48.1 ps from output 7's ``private_free[1]`` to inputs 2 and
3, against -41.5 ps in r38 at the same stage.

.. figure:: images/r39c_gardena_rtr_place.png

   r39c's placement, on 9348d17.


Routing, ECO and fix stage of r39c
----------------------------------

The detailed route was stopped once by the end of a session and restarted from the global-route
database with the same command. It ran 3,173 s and left 2 markers, a short on M6 at the east edge of
``u_link_tn`` (118.71, 396.86), the same kind as r38's. The stages after it:

.. code-block:: text

   detailed route  1,057,055 um of wire, 948,163 vias; 2 markers                        3,173 s
   final           setup -86.7 ps, TNS -15,503.6 ps; hold -3.6 ps SS, -7.1 ps FF           122 s
   ECO             setup -37.5 ps, TNS -1,562.1 ps; hold +3.6 ps SS, -0.2 ps FF;       4,330 s
                   3,136 cells changed, 502 delay cells for hold, 2 markers (29.0 GB)

The ECO's worst paths fall into two groups. One runs from partition tp's ``sp_phit[7]`` into the
spine's ``sp_xin_phit[435]`` register (-37.5 ps, and five more of the ten worst, down to -24.9 ps),
with two wire buffers of 201 ps between the partition's pin and the first gate. The other is the
allocator's loop, launched by output 4's ``link_up`` register, whose clock arrives 477 ps after the
root, at the end of a leaf delay chain (-36.8 ps to -24.2 ps into the inputs' skip registers).

The fix stage stopped ten minutes into its detailed route with the error below, on a pin whose net
kept its wires, as the ECO stage had before it took every wire off:

.. code-block:: text

   [ERROR DRT-1231] Pin u_spine.u_node.u_pool.g_entry\\[12\\].tail_reg/D does not have access point

The fix stage now takes every wire off at the top (``fix_clear_all``), as the ECO does, and clocks
output 4's ``link_up`` register early with the other three launch registers (476.6 ps before,
432.2 ps after). Its repair estimated setup at -32.5 ps before sizing and +4.0 ps after (118 cells
resized, 92 of them by Vt), and added 65 hold buffers for the shift hops that the early clocks
shortened.

Cell count
----------

Sign-off's ``size`` check fails on r39c's synthesis (``signoff run --only
lock,design,bench,coverage,mutants,size``, build/signoff_r39_fn):

.. code-block:: text

   FAIL  size         1 of 2 items passed, 20 s
           fail cells: 57500 cells (at most 51000), buffers and ties aside; 34000 planned

The top's ceiling is 1.5 times the limit of 34,000 cells. Before 8fa0859 the same synthesis gave
44,786 cells. A synthesis of each spine module on its own, with the flow's steps and the hierarchy
kept, shows where the new rule's 12,714 cells went (flops / cells, summed over the instances):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - module (instances)
     - before 8fa0859
     - 9348d17
   * - ``rtr_spine_alloc_output``, links (8)
     - 904 / 5,752
     - 3,080 / 15,408
   * - ``rtr_spine_alloc_output``, node (1)
     - 107 / 656
     - 179 / 1,093
   * - ``rtr_spine_node_pool`` (1)
     - 2,565 / 5,989
     - 3,519 / 8,008
   * - ``rtr_spine_cfg_rx`` (1)
     - 1,735 / 3,944
     - 2,357 / 5,035
   * - whole top, flat as the flow maps it
     - 10,719 / 44,786
     - 14,543 / 57,500

In each link output the credit history is 256 flops, and each of them has a gate for its clear,
since the kit has no flop with a synchronous reset. The window counts take 1,663 cells over the
eight outputs, and the shared-entry decision grew from 1,039 to 4,493 cells when 778f35a and
9348d17 moved its comparisons onto registers. The node pool and the decoder's FIFO grew by 6 entries
each. Eight RTL changes that keep every port's behaviour cycle for cycle were tried in a separate
checkout and not landed: a history without the clear, its taps masked by an age count, one held
allowance register in place of both counts, stores of the complement where the flops' inverted output
otherwise costs an inverter, and the node's divert decided a cycle early. Together they gave 50,526
cells, only 474 under the ceiling. Mapping runs of equivalent RTL moved the CRC engine's share by up to
1,700 cells, so that margin does not hold. The checks behind them were model checking of the
allocator output at reduced window lengths (the full 32 and 128 did not finish in an hour),
co-simulation of old against new modules over 20 million cycles, and the 12 sign-off bench runs. The
``size`` row stays in ``signoff/pending``.

The second fix run took 3,558 s at up to 30.3 GB and routed to 0 markers:

.. code-block:: text

   fix             setup -20.6 ps, TNS -202.2 ps; hold +9.3 ps SS, +0.9 ps FF;          3,558 s
                   0 markers; one slew of 335.8 ps against 320 ps at SS (_067710_/Y)

Every path under -10 ps is the allocator's loop again, now launched by the ``masked`` registers of
outputs 0 and 8 (-20.6 ps from output 8's ``masked`` to output 7's ``shared_free[1]``, -19.2 ps from
output 0's to input 2's ``skip_two[1]``). The partition tp paths met. The picture is
``runs/images/r39c_gardena_rtr_fix.png``.

Threshold swaps on the fix stage's database
-------------------------------------------

Sign-off on the fix stage's database (``--only corners,parasitics,slack,...``, stopped once these
items had reported) found two misses besides the allocator's loop:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 367 s
           fail slew/func/SS: 1 pins over; worst _067710_/Y 0.3358 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 368 s
           fail setup/func/SS: -0.020593 ns (at least 0), u_spine.u_alloc.g_output[8].u_output.masked_reg/QN
                to u_spine.u_alloc.g_output[7].u_output.shared_free[1]_reg/D; 35 of 32135 endpoints miss
           fail hold/shift/SS: -0.014918 ns (at least 0), u_spine.pll_request_reg/QN
                to u_spine.u_reset.u_request_sync.stage1_reg/D; 1 of 32132 endpoints miss

The hold miss is a crossing in functional mode, where the fix stage repairs hold, and a timed path in
shift mode, where both domains run on ``test_clk``. The slew is that of an INVx2 in RVT that drives
one bit of ``sp_xin_phit`` into partition tp. Both are mended by a change of threshold voltage, which
keeps every cell's outline and pins and so every wire: the new stage ``11_swap``
(``flow/swap.tcl``, with its list in ``flow/gardena_rtr/swap.tcl``) makes ``pll_request_reg`` an RVT
flop and the inverter an SLVT one. OpenSTA's ``replace_cell`` on sign-off's database and parasitics
gave, before the stage was run:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - check
     - fix stage
     - with the swaps
   * - hold into ``u_request_sync.stage1_reg/D``, shift, SS
     - -14.9 ps
     - +12.0 ps
   * - the same, shift, FF
     - +11.5 ps
     - +20.6 ps
   * - setup from ``pll_request_reg``, func, SS
     - +693.8 ps
     - +651.4 ps
   * - slew at ``_067710_/Y``, SS
     - 335.8 ps
     - under 320 ps
   * - hold through ``_067710_`` into partition tp, func, FF
     - +150.2 ps
     - +142.7 ps

The stage took 143 s at 2 threads, and its own extraction reads setup -20.6 ps, TNS -215.2 ps, hold
+0.9 ps at FF, with no slew or capacitance miss.

Sign-off of r39c
----------------

The top was judged on ``11_swap`` in runs side by side, each with its own folder: the function
checks on the synthesis (``build/signoff_r39_fn``, ``-j 4``), the logic checks (``_l2``, ``-j 3``),
timing, layout and project checks (``_t2``, ``-j 6``) and the decks (``_d2``, ``-j 5``). The partition's
whole sign-off of r39 stands for ``rtr_link``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 1056 s
   FAIL  size         1 of 2 items passed, 20 s
   PASS  gatesim      24 of 24 items passed, 390 s
   PASS  rtl          7 of 7 items passed, 753 s
   PASS  electrical   13 of 13 items passed, 293 s
   OPEN  slack        35 of 36 items passed, 294 s
           fail setup/func/SS: -0.020593 ns (at least 0), u_spine.u_alloc.g_output[8].u_output.masked_reg/QN
                to u_spine.u_alloc.g_output[7].u_output.shared_free[1]_reg/D; 35 of 32135 endpoints miss, by 0.2034 ns in all
   PASS  ir           4 of 4 items passed, 765 s
   PASS  routing      6 of 6 items passed, 1018 s
   PASS  lvs          7 of 7 items passed, 466 s
   PASS  drc          3 of 3 items passed, 2775 s

   PASS  sdc          21 of 21 items passed, 3930 s
   PASS  exceptions   3 of 3 items passed, 3928 s
   OPEN  constrained  17 of 19 items passed, 3929 s
           fail endpoints/func: 1 endpoints are unconstrained: u_spine.u_reset.u_lock_sync.stage1_reg/D
   FAIL  clocks       8 of 10 items passed, 3929 s
           fail slew/func/TT: 61.713 ps (at most 60), u_spine.u_node.delay_link[7]_reg/CLK; 3 of 14543 pins over
   OPEN  levels       0 of 1 items passed, 0 s
           fail rtr_link: .../signoff_r39_link/report.json says PASS, but changed since: rtl/rtr_spine_alloc_output.sv
   OPEN  goals        1 of 2 items passed, 0 s

Four misses are new on this layout: the clock slew at three of the node port's registers, found
after the swap stage; ``size``; ``levels``, since the partition's run of r39 predates 778f35a and
9348d17, which change a spine file only; and ``goals``, whose payload figure the split runs measured
in the function run (1152 Gb/s) and not in the run that reads it. The top's power is 322.5 mW, of
which 296.4 mW is the eight partitions and the PLL.

Coverage is 99.1% of lines and 97.8% of branches, and mutants 26 of 30 and 19 of 20. The static drop
is 1.00% on VDD, 0.85% on VSS, 0.02% on VDDPLL and 1.09% on VSSPLL against 1.5%. The setup miss,
-20.6 ps, is the best signed figure of the allocator's loop so far (r37: -26.05 ps).

The project's own checks on the same runs:

.. code-block:: text

   make targets      PASS  channels widest 10.13 um; SLVT 15.3% top, 4.0% partition; 312,484 cells
   make flat-timing  FAIL  setup SS func: worst -10.9 ps through a partition pin, 11 of 6298 endpoints negative
                     FAIL  skew SS: 209.6 ps (at most 100.0 ps); FF: 140.9 ps
                     PASS  hold through the partitions' pins at SS and FF; forwarded clocks within 28.3 ps
                           (shift mode at SS: hold WNS -11.6 ps over the router, off the partitions' pins)
   make budgets      FAIL  worst setup margin -3.4 ps (u_link_zp sp_ outputs), worst hold margin -67.5 ps
                           (u_link_yn sp_ outputs), SS func
   make scan-sim     PASS  scan shift gardena_rtr: 36 chains (11_swap netlist; 14 s simulated, 144 s to build)
   make four-state   PASS  no unknown control output after reset, and the unknown input was caught

Flat timing reads the partitions' own registers and wires, where sign-off at the top reads the
partition's timing view. The 11 setup misses run from a partition's ``sp_phit`` register into the
spine's ``sp_xin_phit`` registers, the worst from ``u_link_zp/sp_phit[7]_reg``. The earliest register
is clocked at 352.8 ps (in ``u_link_zp``'s alignment buffer) and the latest at 562.4 ps (in the node
pool). Those paths, the skew and the budget table were not worked on in this run.
