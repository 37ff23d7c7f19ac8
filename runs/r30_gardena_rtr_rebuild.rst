gardena_rtr: rebuild on the frozen RTL and r28's partition
==========================================================

Run r30 rebuilds the top from its synthesis on the RTL of b8fbfab with r28's partition views
(``make grt LEVEL=gardena_rtr``, with ``-o`` on the views), carrying the new grid, the spine's leaf
drivers, the reference domain's leaf buffers, the clock pin buffers, the trunk at double spacing and
the shift-mode hold stage. Synthesis now keeps equal registers apart: 10,287 flops (10,201 before).

Placement
---------

.. code-block:: text

   setup WNS  -23.8 ps      TNS -37.3 ps      hold WNS 12.3 ps (ideal clocks)
   cells      53794 (10287 flops), 11549 taps, 9 macros
   utilization 72.3 %       SLVT 13.5 %

Clock tree
----------

The stage took 1,753 s at 10 threads, most of it in sizing the spine's 854 leaf drivers.

.. code-block:: text

   clock leaves on pll_bypclk: 0 clock gates with 0 copies, 2 buffers over 26 registers
   clock leaves on clk_spine_clk: 51 clock gates with 291 copies, 512 buffers over 5169 registers
   scan_reorder_by_clock: hops between leaf clock nets 2203 before, 229 after
   leaf drivers: 854, mean arrivals 359.3 to 467.4 ps, target 417.4 ps
   leaf drivers sized, round 3: mean arrivals 396.4 to 428.0 ps, worst slew 70.0 ps, 1564 delay buffers
   partition insertion at SS: 181.7 ps
   spine pass 2: partitions 453.0 ps, spine registers 463.5 ps (free 463.3, gated 463.8)
   leaf drivers: 854, mean arrivals 446.3 to 512.6 ps, target 460.2 ps
   leaf drivers sized, round 0: mean arrivals 445.3 to 500.5 ps, worst slew 69.9 ps
   scan hops short of hold: 581, given 736 buffers
   [INFO RSZ-0032] Inserted 1881 hold buffers.

The spine's leaves end 55 ps apart at SS on placement parasitics, against 30 ps for the whole top
tree in the skew budget. The tree builder's H-tree leaves them 108 ps apart before sizing, because
its branches end over the partitions and their buffers are moved back into the spine
(``images/r30_gardena_rtr_clock.png``: branches of up to 150 um to their leaves), and the 1,564
delay buffers that make up for it were sized before legalization moved them. This is open: a tree
of the spine's own (per row from the trunk's taps, or an H-tree drawn along the spine) is the next
attempt.

After the tree, before setup repair: SS setup -65.9 ps (TNS -6.39 ns), hold +6.3 ps at SS and
+3.2 ps at FF.

Shift-mode hold, first pass
---------------------------

``flow/shift_hold.tcl`` with ``repair_timing -hold``: SS -463.8 to +2.6 ps, FF -303.3 to +5.3 ps,
1,226 buffers. At global route, before repair:

.. code-block:: text

   ss  setup WNS   -166.4 ps  TNS     -20961.6 ps
   node_in_phit[0] -> hold23582 (HB4xp67) -> hold22266, hold20590, hold22267 (BUFx2)
     -> input1091 ... -> u_spine.node_credit_valid_reg/D        -166.4 ps

Repair had put the shift-mode buffers at the node ports' drivers, where they also delay the ports'
functional paths into the spine, and they are dont_touch, so setup repair could not take them out.
The stage was stopped at global route. The shift step now puts delay cells right ahead of each short
endpoint pin, sized at FF, then SS, then FF again (commit 66408b1), and the tree stage was run
again. Global route itself had no overflow (M7 at 21.1% of its resources, M5 at 31.7%).

Second pass
-----------

The tree stage again (1,715 s), then the new shift step:

.. code-block:: text

   before   ss hold WNS -463.8 ps   ff hold WNS -303.3 ps, TNS -2,038.7 ps
   shift hold, round 1 at ff: 1186 endpoints short, 3976 delay cells in all
   shift hold, round 2 at ss: 24 endpoints short, 4006 delay cells in all
   shift hold, round 3 at ff: 8 endpoints short, 4017 delay cells in all
   after    ss hold WNS   +6.7 ps   ff hold WNS  -11.6 ps, TNS -32.3 ps

Three rounds leave a few endpoints 11.6 ps short at FF after legalization, and 4,017 cells is
three times repair_timing's count, since every endpoint now takes its own. A fourth round, or one
cell shared by the endpoints of one driver's branch, is the next step. Global route of the second
pass was running when the work landed; its figures are not recorded here.

