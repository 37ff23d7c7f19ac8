gardena_rtr: rebuild on the mended RTL
======================================

Run r37 rebuilds the top from synthesis on 83a289f with r36's partition views, at 10 threads
(r35: 14). The flow and settings are r35's: the allocator's x-link inputs bound to its core during
global placement, the spine's leaf-driver tree, and the ECO stage with the port and partition hold
allowance off. The constraints differ from r35's only in the written reasons of the rst_n exceptions
and in LOCK, whose two exceptions did nothing and are removed (fd50d70). The first start of this run
was stopped in its clock tree, because it had been placed with the partition's grown outline of the
first r36 attempt (die 309.312 x 437.400 um); this run has the frozen die, 308.448 x 435.240 um.

The spine's RTL now returns the credit of unsent grants, clears the crossbar's closed channels at an
output's training, discards heads routed back out of their own link and holds a waiting channel to
10 entries. Its allocator grows from 18,059 to 19,976 cells in a logic-only synthesis, and the loop
through the output's free bits, the arbiters and the inputs' state is the one that limits the top,
as in r35.

.. list-table::
   :header-rows: 1

   * - stage
     - r35 (frozen RTL, 14 threads)
     - r37 (mended RTL, 10 threads)
   * - placement: setup WNS, TNS (ideal clocks); cells
     - -17.1 ps, -68.8 ps
     - -30.0 ps, -296.0 ps; 55,291 cells (10,719 flops), 72.3% with partitions and PLL, SLVT 15.4%
   * - clock tree, before setup repair: setup WNS, TNS
     - -52.4 ps, -13.2 ns
     - -63.8 ps, -10.9 ns (3,809 s)
   * - global route after repair: setup WNS, TNS; hold at FF; overflow
     - -52.8 ps, -7.7 ns; +5.5 ps; none
     - -41.5 ps, -4.27 ns; +5.1 ps; none (1,754 s, 1,111,505 um)
   * - detailed route: violations by pass
     - 0 at the end
     - 31,616, 7,793, 6,156, 284, 7, 2, 2, 2: one M6 short between net16919 and VSS at
       u_link_yp's edge (189.65, 208.06) is left after the stage's 8 passes
   * - final database (flow's extraction): setup WNS, TNS; hold at SS and FF
     - -79.9 ps, -9.9 ns; -5.4 ps at FF
     - -76.1 ps, -7.52 ns (u_link_xp to the spine's sp_xin_phit[429]_reg); -1.9 ps, -3.0 ps

At global route the worst path runs from ``g_output[4].u_output.owned[1]_reg`` to
``g_input[8].u_input.last[1]_reg``, 1,442.5 ps of arrival, inside the allocator's loop as before.

Sign-off on the final database
------------------------------

``signoff run signoff/gardena_rtr.toml -D stage=8_final``, in two runs side by side (``--only
timing,layout,levels -j 3`` and ``--only decks -j 2``), while the ECO stage ran. At the time of this
record:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 40 s
   PASS  grid         11 of 11 items passed, 230 s
   PASS  parasitics   3 of 3 items passed, 695 s
   PASS  corners      11 of 11 items passed, 697 s
   PASS  macros       11 of 11 items passed, 754 s
   PASS  power        3 of 3 items passed, 832 s
   FAIL  routing      4 of 8 items passed, 1595 s
           fail rules/Metal_Spacing/M4: 1 ... VDD and sp_phit[856] at 188.163 419.835 um
           fail rules/Short/M6: 2 ... VSS and net16919 at 189.694 208.080 um
   PASS  ir           4 of 4 items passed, 1598 s
   FAIL  lvs          6 of 7 items passed, 460 s
           fail shorts: 1 shorts: VSS to net16919

The drop is 7.06 mV on VDD (1.01%), 6.03 mV on VSS (0.86%), 7.64 mV on VSSPLL (1.09%) and 0.17 mV on
VDDPLL, against 1.5%. The timing group had not finished; drc was not run.

ECO stage
---------

The first attempt stopped in its detailed route after the first optimization pass (32,858 and 3,158
violations):

.. code-block:: text

   [ERROR DRT-1231] Pin u_spine.u_node.u_pool.free\[14\]_reg/SI does not have access point

This is the fourth DRT-1231 at a register of the node pool, and the first with the port and
partition hold allowance off, so the allowance's delay cells are not its cause. Before the route the
ECO had inserted 397 hold buffers and 36 slew buffers, repaired 403 setup endpoints, and its
upsizing still left 111 drivers over 288 ps after five passes. The second attempt clears the nets
around free[14] too (flow/gardena_rtr/eco.tcl).

The second attempt stopped at the same point of its detailed route (32,952 and 3,204 violations), now
outside the node pool:

.. code-block:: text

   [ERROR DRT-1231] Pin u_spine.u_alloc.g_output\[7\].u_output.stage_valid\[0\]_reg/SI does not have access point

Clearing the nets around one named register at a time does not converge: each attempt stops at
another register's pin in the second optimization pass, three of the five at a scan input (SI). The
cause, in what the ECO leaves at those pins before its route, has not been found; no ECO database of
r37 exists.

Third attempt, with every net routed afresh
-------------------------------------------

The ECO stage of 5922b26 takes the wires off every signal and clock net before its detailed route
(``eco_clear_all``), switches the port and partition hold allowance back on and stops its route
after 20 passes. At 10 threads it took 3,990 s at up to 25.1 GB:

.. code-block:: text

   repair_design        222 slew violations: 119 cells resized, 36 buffers
   upsizing             111, then 33 drivers over 288 ps after its passes
   useful skew          142 groups kept
   setup repair         403 endpoints, -46.1 to -3.3 ps (the repair's own estimate); 326 resized, 70 pin swaps
   hold repair          397 buffers; port hold allowance 395 delay cells at FF (323 endpoints), 3 at SS
   route                wires of 68,330 nets cleared; violations by pass 32,723, 7,829, 6,559, 268, 21,
                        10, 8, 8, 2 ... 2 (20 passes)
   extraction           setup -26.0 ps, TNS -247.2 ps; hold -3.3 ps at SS, -1.3 ps at FF

The two markers left are one M6 short between ``sp_xin_phit[976]`` and VDD at u_link_tn's edge
(118.74, 379.60): the router dropped a via from M7 onto the first M7 track 64 nm inside the
partition's outline. A sign-off run on this database (``-D stage=9_eco``, stopped once the timing
and routing groups had reported) read setup -25.98 ps at SS on 31 of 24,392 endpoints (TNS
-0.247 ns, worst ``g_output[8].u_output.link_up_reg`` to ``g_output[3].shared_free[1]``), hold
-3.3 ps at SS and -1.3 ps at FF at the scan hop ``sp_xin_phit[227]_reg`` to ``[226]`` (shift-mode
hold at the ports now passes), four pins over the 320 ps slew limit (worst 350 ps) and the short.

Fix stage
---------

The fix stage (``10_fix``, flow/fix.tcl) starts from the ECO's database and extraction. Its first
version bars V6 in bands along every partition's edges, repairs slew and hold in both modes, and
reroutes the nets of changed cells, their neighbours and the ECO router's markers. A V6 bar over
each whole partition outline made the router's set-up exceed 20 GB and was stopped; the bands did not.
It changed 95 cells, touched 294 neighbours and rerouted 1,499 nets in 1,788 s, with 0 router
markers; the flow's extraction read setup -26.0 ps (TNS -250.7 ps) and hold +8.8 ps at SS and
+3.1 ps at FF. The picture is ``runs/images/r37_gardena_rtr_fix.png``.

Sign-off on that database, in split runs (``--only`` with an ``--out`` each):

.. code-block:: text

   PASS  placement, grid, parasitics, corners, macros, power, ir
   PASS  size, structure, equiv, gatesim (24 of 24), rtl (7 of 7)
   PASS  crossings (10 of 10, with the credit field's entry of 5922b26)
   FAIL  routing, lvs, electrical, levels: every item passed; each failed only because its pending
         row had nothing left to hold open
   FAIL  slack   35 of 36 items passed: setup at SS -26.05 ps, 31 endpoints, TNS -0.2507 ns

Every hold item passed, in both modes. Of the 31 endpoints, 27 were launched by three allocator
registers: output 8's ``link_up`` (13 endpoints, worst -26.0 ps), output 1's ``private_free[0]``
(10, -14.1 ps) and input 8's ``skip_none[1]`` (3, -5.7 ps); the rest by output 7's ``owned`` bits
(5, -8.7 ps) and one partition output (-1.4 ps). The three registers sit at the ends of the spine's
leaf delay chains (460 to 474 ps of clock at SS), and their own inputs keep 141.5, 54.5 and
-5.7 ps. 41e31a4 clocks them from the net ahead of their leaf driver, runs the ECO's useful-skew
step and a setup repair that only sizes cells. A second fix run with those steps moved their clocks
from 464.9, 452.0 and 462.3 ps to 416.7, 424.9 and 432.8 ps, kept 9 useful-skew groups and read
+5.0 ps of setup by the repair's own estimate (56 endpoints from -30.6 ps), with 83 cells resized,
47 hold buffers and 2,805 nets rerouted. The machine that held the run was replaced before the
run's route ended, and none of r37's databases survived; run r38 rebuilds both levels from the
committed flow.
