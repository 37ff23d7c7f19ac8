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

Sign-off on the ECO's database
------------------------------

``signoff run signoff/gardena_rtr.toml -D stage=9_eco --only timing,routing,antenna,power,ir,lvs,placement,macros,grid -j 6``
(``build/signoff_r34eco_a``, 3,533 s; drc and the function and logic groups were left out of this
run):

.. code-block:: text

   PASS  placement    4 of 4      PASS  grid         11 of 11    PASS  parasitics   3 of 3
   PASS  corners     11 of 11     PASS  macros      11 of 11     PASS  lvs          7 of 7
   PASS  constrained 19 of 19     PASS  exceptions   3 of 3      PASS  sdc         21 of 21
   FAIL  power        3 of 4      fail pending/*: nothing fails under the pending row gardena_rtr:power
   FAIL  routing      6 of 7      fail pending/*: nothing fails under the pending row gardena_rtr:routing
   FAIL  ir           4 of 5      fail pending/*: nothing fails under the pending row gardena_rtr:ir
   OPEN  slack       32 of 36
         fail setup/func/SS: -0.075814 ns, u_spine.u_alloc.g_output[1].u_output.masked_reg/QN to
              u_spine.u_alloc.g_input[0].u_input.filled[1]_reg/D; 30 of 23521 endpoints miss, by 0.4435 ns in all
         fail hold/shift/SS: -2.3e-05 ns, node_in_phit[52] to u_spine.u_node.pin_phit[52]_reg/D
         fail hold/shift/TT: -0.005651 ns, scan_in[32] to u_spine.u_node.pin_phit[77]_reg/SI
         fail hold/shift/FF: -0.014876 ns, scan_in[32] to u_spine.u_node.pin_phit[77]_reg/SI
   OPEN  electrical  11 of 13
         fail slew/func/SS and slew/shift/SS: 15 pins over; worst _51049_/Y 0.3333 ns (at most 0.32)
   OPEN  clocks       7 of 10
         fail port_skew/func/SS/clk_core: 0.069364 ns (at most 0.05), u_spine.node_credit_valid_reg/CLK
              at 0.4991, mean 0.4298; 1 of 296 port registers over
         fail slew/func/TT and slew/shift/TT: 62.877 ps (at most 60), u_spine.out_phit[1209]_reg/CLK; 3 of 10287 pins over
   figures: power_mw=318.41 cell_area_um2=9098.2 wire_length_um=9.0381e+05 setup_slack_ns=-0.075814

Power, routing and ir pass on a routed top for the first time; their pending rows are removed. The
misses, each read from the reports named in the log:

- Setup: 29 of the 30 endpoints are input 0's of the allocator (x link, partition at the die's
  south edge). Its registers sat 80 to 110 um up the spine, beside the x partitions, while the
  output stages lie at 250 to 358 um. On the worst path 320 ps of the 953 ps of data are the last
  200 um of wire (BUFx12f stages of 119.8 and 72.0 ps); the launch leaf reads 462.2 ps late and
  the capture leaf 396.8 ps early, the 5% derates on the unshared 255 ps of tree costing about
  25 ps. Useful skew cannot help: input 0's registers launch into the same loop (-25.2 ps).
- Slew: the 15 pins are INVx2 cells driving 175 um of spine wire into u_link_tn (40 fF). The ECO's
  repair_design judged the nets that it changed on wire load models (EST-0027), so it saw them
  repaired.
- Port skew: u_spine.node_credit_valid_reg, which node_in_phit[0..2] reach through logic, took two
  useful-skew buffers.
- Clock slew: a BUFx6f leaf with 11 sinks along a partition's edge, 82.1 ps at SS in the flow.
- Shift hold: the ports' constraints refer to each mode's mean clock arrival, which lies later in
  shift mode; the functional repair left scan_in[32]'s path with a few ps.

Run r35 carries a fix for each (commit 04df0c6).

drc on the ECO database ran on its own
(``signoff run signoff/gardena_rtr.toml -D stage=9_eco --only drc -j 4``, 3,268 s), with the
repository's state at a341d34 except for the pending list:

.. code-block:: text

   FAIL  drc   3 of 4 items passed, 3268 s
               fail pending/*: nothing fails under the pending row gardena_rtr:drc: remove the row
               note: the deck ran on 273 of the die's 1364 windows; --seed draws others
               note: 309779 markers lie in 20 rules that stock blocks break too, and are not judged

drc passes on a routed top of the frozen RTL for the first time (the trunk's wide-wire markers, the
M9.W.5 strap and gds/cells of r26 are gone), so its pending row is removed.
