gardena_rtr: the allocator's x-link inputs bound to its core, and the ECO's sign-off fixes
===========================================================================================

Run r35 rebuilds the top from its floorplan at commit 04df0c6, on r28's partition views, at 14
threads. It carries two changes from run r34, both read from sign-off on r34's ECO database (record
r34):

- the allocator's inputs 0 and 1 (the x links) are bound to the allocator's core during global
  placement (``flow/place_bound.tcl``, ``place_bounds`` in ``flow/gardena_rtr/config.tcl``);
- the ECO stage upsizes inverters and buffers that stay over 288 ps of slew (and clock drivers over
  70 ps) on the extracted parasitics, keeps registers at the ports out of useful skew, and gives
  paths from the data inputs 20 ps of hold at both corners.

The partition's placement stamp changed with ``flow/place.tcl``. The partition sets no bound, and its
placement at 8 threads with the new script gave a DEF byte for byte equal to r28's
(sha256 286cb7c2...), so its later stages and views stand and were not rebuilt.

Placement trials
----------------

Placement alone, at 8 threads in a separate build folder:

.. code-block:: text

   bound                                    box (um)                    result
   whole allocator, 17,194 cells, 2,412 um2 119.5-189.0 x 182-248       GPL-0301: utilization 100.9% of the region
   whole allocator                          119.5-189.0 x 155-285       no convergence: overflow 0.73, HPWL 20x at 1,330 iterations; stopped
   inputs 0 and 1, 4,650 cells, 585 um2     140-180 x 275-320           GPL-0301: 197.8%
   inputs 0 and 1                           128-183 x 262-332           converged; WNS -17.1 ps, TNS -68.8 ps (ideal clocks)

Global placement counts 1,374 um2 of fixed cells against each region whatever its size (it reported
the same figure for boxes of 1,800, 3,850, 4,587 and 9,035 um2), which is why the small boxes were
refused.

Placement
---------

The last trial's box went into the flow. At 14 threads placement read as the trial (882.7 s):

.. code-block:: text

   setup WNS  -17.1 ps   TNS -68.8 ps   (r34: -12.5 ps, -14.3 ps)
   -17.1  u_spine.u_alloc.g_output[2].u_output.masked_reg -> g_output[2].shared_free_reg
   -12.6  g_output[6].shared_free_reg -> g_input[0].last[1]_reg
   cells 53,667 (10,287 flops), SLVT 15.2% (r34: 53,904, 13.7%)

Where the allocator's input and output registers lie (5% to 95% of each unit's registers in y, in um):

.. code-block:: text

            r32/r34 placement          r35
   input0   82.6 - 291.3 (med 267.3)   264.1 - 290.0 (med 269.5)
   input1   78.6 - 286.7 (med 266.8)   263.8 - 294.6 (med 278.1)
   input2  190.1 - 283.0               190.1 - 261.6
   input3  190.1 - 289.7               190.1 - 268.1
   outputs 240   - 370                 240   - 370

At placement the loop's paths read about as before, since the placement estimate saw little of the
long wires' cost; the gain is for the tree, global route and extraction to show.

.. image:: images/r35_gardena_rtr_place.png
   :width: 60%

Tree, shift step, global route, detailed route and final
--------------------------------------------------------

.. code-block:: text

   tree          setup -52.4 ps, TNS -13,236.7 ps; hold +9.6 ps SS, +2.4 ps FF (3,435.7 s)
                 (r34: -66.1 ps, -9,761.9 ps)
   shift step    19 reference-chain buffers, 2,666 delay cells; rounds 2 to 4 leave no endpoint short (129.5 s)
   global route  setup -52.8 ps, TNS -7,726.1 ps after repair; hold +13.2 ps SS, +5.5 ps FF; no overflow
                 (1,170.3 s; r34: -59.7 ps, -5,702.0 ps)
   detailed route 2,092.9 s at up to 23.5 GB; markers by pass 30,422, 7,079, 6,066, 220, 4, 3, 3, 0
   final         setup -79.9 ps, TNS -9,894.5 ps extracted at SS; hold +8.9 ps SS, -5.4 ps FF
                 (r34: -99.6 ps, -21,835.8 ps)

After the tree the x-link inputs no longer lead. At global route the worst paths all start at
output 1's masked_reg and end at last[] registers of inputs 6, 4, 7, 0, 2, 3 and 8 alike, each at
-48 to -53 ps: 925 ps of data through 27 cells, none of them a wire stage of more than 74 ps, with
the launch leaf at 461.4 ps and the capture leaf at 402.2 ps (early, after derate; 29.3 ps of
reconvergence credit). The loop is now bound by its logic, not its wire.

On the extracted final database the loop reads -59.6 ps (r34: -99.6 ps). The worst paths there are
new: from u_link_xn's sp_phit_port pins through the crossbar's select decode into out_phit
registers, -79.9 ps, where two BUFx2 fanout buffers drive 24 loads each at 174 to 192 ps of slew.

ECO stage
---------

The ECO stage's repairs, from the resizer's own estimate before its detailed route (the same in
each attempt below, since the stage is deterministic up to its route):

.. code-block:: text

   repair_design      93 cells resized, 8 buffers in 111 nets
   upsizing           326 drivers over 288 ps and 6 clock drivers over 70 ps at SS in the first pass,
                      105 drivers still over 288 ps after the fifth
   useful skew        156 groups kept (96 sp_xin_phit, 85 allocator inputs, 24 out_phit registers);
                      3 registers at ports skipped
   repair_timing      610 endpoints; 322 cells resized, 2 pin swaps, 74 clones; WNS +5.1 ps (estimate)
   repair_timing -hold   216 endpoints, 293 buffers; WNS +4.0 ps
   port and partition hold   158 endpoints under 20 ps at FF, 159 delay cells at their pins
   changes            1,942 cells new, resized, moved or reconnected

Its detailed route did not finish:

.. code-block:: text

   attempt  cleared nets                          result
   1        5,167 (changed cells and row neighbours)  DRT-1231 at u_spine.u_node.u_pool.entry_payload[1681]_reg/D, 2 min into pass 0
   2        5,167, with a retry on DRT-1231           the same; the router ends the session, so the retry never ran
   3        9,705 (rows above and below, and 122      passes 0 and 1 (27,182 and 2,327 markers), then DRT-1231 at
            cells within 2 um of the first register)  u_spine.u_node.u_pool.entry_payload[1452]_reg/SI
   4        8,921, as 3 with the second register     routed: 26,790, 2,365, 1,246, 52, 9, 9, 0 markers
            named and without the port and partition
            hold allowance (1,625 cells changed)

The three stops were all at registers of the node port's entry pool; whether the allowance's delay
cells, placed at their endpoints' pins, caused them is not established.

Attempt 4 took 2,252.6 s at up to 26.2 GB. From the stage's own extraction
(``reports/eco_summary.txt``):

.. code-block:: text

   ss  setup WNS    -22.6 ps  TNS   -409.2 ps   (final: -79.9 ps, -9,894.5 ps; r34 after its ECO: -75.8 ps)
   ss  hold  WNS     +4.9 ps
   ff  hold  WNS      0.0 ps
   -22.6  u_spine.u_alloc.g_output[3].u_output.masked_reg -> g_output[2].shared_free_reg
   -19.6  g_output[4].shared_free_reg -> g_output[8].shared_free_reg
   -19.6  g_output[8].masked_reg -> g_input[8].skip_one[1]_reg

Every missing path is in the allocator's loop. Sign-off has not run on r35's ECO database: the
session ended before it could.
