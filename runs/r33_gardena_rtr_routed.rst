gardena_rtr: detailed route and final database of r32's build
=============================================================

Run r33 routes run r32's globally routed top in detail and writes its final database, parasitics
and GDS (``make route`` and ``make final LEVEL=gardena_rtr THREADS=14``, with ``-o`` on the
partition's views, on the RTL of b8fbfab and r28's partition views). It is the first routed top on
the frozen RTL. It found the cause of the GDS mismatch of r26, the cause of the router markers at
the PLL, and a clock tree that extraction spreads by 44 ps. The ECO stage on it stopped with an
error, so it has no ECO or sign-off figures.

Detailed route
--------------

The route took 1,667 s at 14 threads, at up to 23.1 GB. The cap of 8 passes held, but the router
had already reached 4 markers by its fifth pass:

.. code-block:: text

   pass       0      1     2    3    4    5    6    7    8
   markers  30100  6808  6221  278   16    5    5    4    4

   Short          M4  pll_bypclk against the keep-out's M4 obstruction, (144.90, 36.86) um
   Metal Spacing  M5  pll_bypclk against VDD, (144.91, 36.90) um
   Short          M6  sp_phit_port[15] against u_link_yn and VSS, (118.52, 208.06) um (two markers)

   wire length 903,387 um, 763,573 vias; antennas: 0 net and 0 pin violations
   design area 96,435 um2, 73% utilization

BYPCLK's M5 pin, at x = 144.912 um, lies under a VDD strap on M5 (144.852 to 144.972 um), which began
at y = 36.96 um, 88 nm above the keep-out's north strip, where M1 to M4 and M6 are obstructed. The
pin's wire could not leave M5 cleanly in that gap. Of the PLL's eleven M5 pins, only BYPCLK falls
under a strap. The grid now keeps M5 straps off each PLL pin's track for one M6 pitch (4.32 um)
north of the keep-out (commit a341d34). In the grid of run r34 the pair over BYPCLK begins at
41.28 um. The short at ``u_link_yn``'s east edge, where the partition's M4 pins stand 48 nm apart,
is not yet explained.

Final timing
------------

``make final`` took 93 s. Timing from the flow's extraction (``reports/final_summary.txt``):

.. code-block:: text

   ss  setup WNS   -100.6 ps  TNS  -21389.7 ps
   ss  hold  WNS      2.6 ps
   ff  setup WNS    164.0 ps
   ff  hold  WNS     -4.4 ps  TNS      -5.5 ps

   -100.6  u_spine.u_alloc.g_input[1].u_input.filled[0]_reg -> g_input[0].u_input.last[1]_reg
           launch clock 456.6 ps, capture clock 397.7 ps (early), CRPR 31.1 ps
    -93.6  u_link_yn/sp_phit[7] -> sp_xin_phit[252]_reg, capture clock 382.5 ps (early)

   53 pins over the 320 ps slew limit at SS, worst _51179_/Y 396.8 ps

Global route had put setup at -59.7 ps and TNS at -5.70 ns (r32), so the routed figures are worse,
not better. The capture clocks are where it went.

Clock arrivals, estimated and extracted
---------------------------------------

A probe read the spine's registers' clock arrivals at SS on the final database, first with
placement parasitics and then with the extracted SPEF, and the same for each of the 854 spine
leaves (512 leaf buffers, 342 clock gates). Global-route parasitics came from r32's 6_grt.odb.
Arrivals are late ones at SS, with the 5% derate.

.. code-block:: text

   spine registers   placement  mean 469.6 ps  (allocator 463.0 to 475.3)
                     extracted  mean 453.6 ps  (allocator 427.6 to 466.7)
   partition clock pins  placement 270.8 to 271.3 ps, extracted 244.6 to 248.7 ps

   leaf buffers, mean arrival at their sinks
     placement   463.0 to 474.7 ps  (sd 2.4)
     global route 477.2 to 505.6 ps  (sd 3.4)
     extracted   428.3 to 472.0 ps  (sd 6.6)
   extracted less placement: at the leaf inputs -17.1 ps (sd 5.7, -33.1 to -6.6);
                             over the leaf stage itself +0.2 ps (sd 0.8)

The leaves' own stages are estimated within 6 ps. The wires above them, the tree builder's branches
and the trunk, run 7 to 33 ps faster once extracted, unevenly, so the leaves that were balanced to
12 ps spread over 44 ps. The earliest leaves (``clkbuf_spine_456`` to ``clkbuf_spine_503``) share
one part of the tree. Global-route parasitics do not predict it better: they read 34.8 ps slow on
average and still miss each leaf by 5.2 ps (sd). The mean moved with the partitions' pins, so the
spine's balance against the partitions held to a few ps; the spread within the spine is what costs
the allocator's loop and the boundary registers their setup.

What follows from it: a leaf balance on the extracted parasitics, in the ECO stage. A first version
delayed each early leaf with a BUFx2 in rounds, reading the arrivals again after each round. It did
not converge: every net whose pins change loses its extracted parasitics, and the leaves below it
then read up to 17 ps late, so the target rose with each round (458.3, 463.3, 477.0, 487.4 ps). A
BUFx2_ASAP7_75t_R ahead of a leaf measured 26.9 ps at SS (24.2 to 31.7 ps over 181 leaves). The
next version decides every leaf's buffers at once from the valid arrivals. It is not yet in the
flow.

GDS merge
---------

``gds/cells: rtr_link is not drawn as in its library`` (r26) has its cause. Both levels' DEFs
define a via named ``VIA56_2_2_66_58``: in the partition's, its M6 reaches 72 nm either side of the
centre, in the top's 83 nm. KLayout names both cells ``VIA_VIA56_2_2_66_58``, and reading the
partition's GDS into the top's layout added its shapes to the top's cell of that name, so every such
via in every partition took the wider M6. The four other vias that both DEFs define are the same.
The top now merges a copy of the partition's GDS with its via cells renamed
(``flow/partition_gds.py``, commit 3cc5c46). On r32's placed DEF, a flat XOR of the partition's
cell against its library showed 4 polygons on M6 (layer 60/0) with the old merge and none with the
copy. r33's GDS was streamed with the copy, and sign-off's lvs of it no longer reports gds/cells (below).

ECO stage
---------

``make eco`` started on r33's final database and ran for 1,192 s before it stopped with
``[ERROR STA-0341] incomplete command at end of file``. ``flow/eco.tcl`` had been edited while the
stage was reading it, for the leaf balance above. The figures it printed before that, from the
resizer's estimate:

.. code-block:: text

   repair_design      107 slew violations: 37 cells resized, 8 buffers in 71 nets
   useful skew        288 registers in 116 groups, none taken out; WNS -100.6 -> -93.6 ps
   repair_timing      845 endpoints; 736 cells resized (649 of them VT swaps), 61 pin swaps,
                      1 clone; WNS -40.5 ps, endpoint TNS -80.7 ps, 5 endpoints left
   repair_timing -hold   209 endpoints, 368 buffers; WNS -38.3 -> +4.0 ps

The stage did not reach its detailed route, so these are estimates on a database that was not
written. The ECO was not run again on r33; it goes on the rebuild with the grid fix (r34).

Sign-off of the final database
------------------------------

``signoff run signoff/gardena_rtr.toml -D stage=8_final --only lvs,rtl -j 2`` (``build/signoff_r33_lvs_rtl``):

.. code-block:: text

   OPEN  lvs   6 of 7 items passed, 342 s
               fail shorts: 1 shorts: VSS to sp_phit_port[15]
               note: traced to their pins, and not checked inside: rtr_link
   FAIL  rtl   7 of 8 items passed, 465 s
               fail pending/*: nothing fails under the pending row gardena_rtr:rtl: remove the row
               note: not a full proof: 200 of 35221 compare points rest on 20000 random cycles

gds/cells no longer appears, so the GDS merge fix holds at sign-off. The one short is the router's
marker at ``u_link_yn``'s east edge. rtl passes on the layout of the frozen RTL, with the flop names
kept by synthesis, so its pending row is removed; the 3,075 unpaired next states of r26 came from
the old layout's merged registers.

Left unchecked
--------------

drc, ir, power, slack and the project's flat timing were not run on r33. The picture is
``images/r33_gardena_rtr_final.png`` (M9 straps over the die).
