gardena_rtr: rebuild with the PLL's pin tracks clear, routed without markers
============================================================================

Run r34 rebuilds the top from its power grid at commit a341d34, whose only change from run r33 is
the grid's: M5 straps now stay off each PLL pin's track for one M6 pitch (4.32 um) north of the
keep-out. ``make grt``, ``make final`` and ``make eco LEVEL=gardena_rtr THREADS=14`` ran with
``-o`` on the partition's views, in a separate build folder, from r32's synthesis and floorplan.

Grid and placement
------------------

The VDD and VSS pair over BYPCLK now begins at y = 41.28 and 41.557 um, where it began at 36.96 um
in r33. Placement, tree, shift step and global route read as in r32 to a tenth of a picosecond or
within 2 ps of TNS:

.. code-block:: text

   placed       setup -12.5 ps, TNS -14.3 ps (ideal clocks)
   tree         setup -66.1 ps, TNS -9,761.9 ps; hold +7.5 ps SS, +3.2 ps FF (3,007 s)
   shift step   3,238 delay cells; rounds 3 and 4 leave no endpoint short
   global route setup -59.7 ps, TNS -5,702.0 ps after repair; hold +6.1 ps SS, +4.7 ps FF (1,757 s)

Detailed route
--------------

1,730 s at 14 threads, at up to 23.2 GB:

.. code-block:: text

   pass      0      1     2    3    4   5   6   7
   markers  29915  6532  5765  276  14   2   2   0

No marker is left, at the PLL or at the partitions' edges. The short at ``u_link_yn``'s east edge
in r33 did not recur here; its cause there was not found.

Final database
--------------

.. code-block:: text

   ss  setup WNS    -99.6 ps  TNS  -21835.8 ps
   ss  hold  WNS      3.1 ps
   ff  hold  WNS     -5.4 ps  TNS      -5.6 ps
   52 pins over the 320 ps slew limit at SS, INVx2 cells driving spine outputs into the partitions
   design area 96,435 um2, 73%

The worst paths are r33's: the allocator's loop and the crossbar rows into the boundary registers,
with capture clocks early by up to 44 ps once extracted (record r33).

Sign-off of the final database
------------------------------

``signoff run signoff/gardena_rtr.toml -D stage=8_final --only lvs,drc -j 4``
(``build/signoff_r34_lvs_drc``):

.. code-block:: text

   FAIL  lvs   7 of 8 items passed, 394 s
               fail pending/*: nothing fails under the pending row gardena_rtr:lvs: remove the row
               note: black boxes with no layout, taken as their LEF pins: gardena_pll
               note: traced to their pins, and not checked inside: rtr_link

lvs passes on the routed top, so its pending row is removed. drc had not finished at the landing.

ECO stage
---------

The ECO stage ran with the committed flow (no leaf balance). Its figures from the resizer's
estimate, before its detailed route:

.. code-block:: text

   repair_design      slew: 37 cells resized, 9 buffers in 72 nets
   useful skew        112 groups kept, none taken out
   repair_timing      848 endpoints; 748 cells resized (662 VT swaps), 69 pin swaps, 1 clone;
                      WNS -95.7 -> -45.8 ps, endpoint TNS -11,141.7 -> -93.7 ps, 6 endpoints left
   repair_timing -hold   207 endpoints, 360 buffers; WNS -32.0 -> +4.0 ps
   changes            1,791 cells new, resized, moved or reconnected; wires of 5,110 nets removed

The stage took 2,881 s at up to 26.2 GB. Its detailed route ended with no marker (16,513, 1,575,
803, 44, 8, 6, 6, 0). From the stage's own extraction (``reports/eco_summary.txt``):

.. code-block:: text

   ss  setup WNS    -75.8 ps  TNS   -443.5 ps   (final: -99.6 ps, -21,835.8 ps)
   ss  hold  WNS     +8.4 ps
   ff  hold  WNS     +1.5 ps                    (final: -5.4 ps)
   -75.8  u_spine.u_alloc.g_output[1].u_output.masked_reg -> the allocator's inputs
   -41.7  u_spine.u_alloc.g_output[4].u_output.shared_free_reg

The resizer's estimate (-45.8 ps) missed by 30 ps once the changed nets were routed and extracted.
Sign-off has not yet run on the ECO's database.
