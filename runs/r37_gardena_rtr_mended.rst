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
