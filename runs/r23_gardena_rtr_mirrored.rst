gardena_rtr: the mirrored floorplan
===================================

The top runs by make at commit 062b74f (the east partition column mirrored about the die's
centre) against the views of run r21 (``make cts LEVEL=gardena_rtr THREADS=8``).
The partitions' lower-left corners are now (7.776, y) in MY and (189.648, y) in R0, with 7.776 um
strips on both sides; the PLL moved with the spine's centre to (139.116, 7.872).

Placement
---------

.. code-block:: text

   setup WNS  -7.1 ps
   setup TNS  -12.9 ps
   hold WNS   13.7 ps (ideal clocks)
   cells      54562 (10200 flops), 11549 taps, 9 macros
   cell area  8824.4 um2 (taps included), macros 87052.3 um2, core 132647.2 um2
   utilization 72.3 %
   Vt         20930 LVT, 26001 RVT, 7631 SLVT (SLVT 14.0 %)

   u_spine.u_alloc.g_output[5].u_output.shared_free_reg -> u_spine.u_alloc.g_input[1].u_input.g_arbiter.u_arbiter.priority_mask[1]_reg

The stage took 1,397 s. The picture is ``images/r23_gardena_rtr_place.png``: as in r20, the spine's
logic fills rows y and z densely and thins out toward the PLL and above row t.

Clock tree
----------

.. code-block:: text

   clock gates sized up to x4: 51
   spine pass 0: partitions 571.0 ps, spine registers 458.3 ps (free 455.9, gated 460.6), +5 delay buffers
   spine pass 1: partitions 570.3 ps, spine registers 593.3 ps (free 590.4, gated 596.3), -1 delay buffers
   spine pass 2: partitions 570.3 ps, spine registers 567.7 ps (free 564.8, gated 570.7), +0 delay buffers
   scan hops short of hold: 1458, given 2654 buffers
   [INFO RSZ-0046] Found 2591 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2801 hold buffers.

Before the hop pass, 1,894 endpoints missed hold with the test controls free, 1,460 of them scan
hops. Hold repair then took the rest in about 35 minutes; the whole stage took 2,393 s. Setup repair
waits for global route (the level's settings), so setup still misses after the tree:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - SS
     - -59.1 ps
     - -4.96 ns
     - +6.4 ps
   * - FF
     - +149.1 ps
     - 0
     - +2.3 ps

The worst setup paths run from the router's coordinate register ``u_spine.coord[25]_reg`` to the
node pool's output-channel fields (``u_spine.u_node.u_pool.entry_ovc[45]_reg``). The design area
after the stage is 96,605 um2 (73% of the core, partitions and PLL included).

Global route
------------

Pin access and global routing took about 12 minutes together (16:23 to 16:35 by the reports'
times), where r20's placement had kept the router's congestion passes going for over 60 minutes.
The stage calls ``global_route`` without ``-allow_congestion``, which stops the stage on any overflow
left, and the stage went on to its reports; no congestion report file was written. The overflow
figures themselves were still in the log's buffer when this record was written.

Before repair, with global-route parasitics:

.. code-block:: text

   ss  setup WNS   -148.7 ps  TNS     -31000.8 ps
   ss  hold  WNS    -22.7 ps  TNS      -1843.7 ps
   ff  setup WNS    180.1 ps  TNS          0.0 ps
   ff  hold  WNS     -9.3 ps  TNS       -195.8 ps

   u_spine.u_alloc.g_input[2].u_input.skip_count[1]_reg -> u_spine.u_alloc.g_input[2].u_input.last[0]_reg

Setup is 90 ps worse than the tree stage's placement estimate, on the allocator's loop again. The
stage's setup and hold repair were running when this record was written; their results, detailed
routing, GDS and sign-off are not in this record.
