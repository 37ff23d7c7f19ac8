gardena_rtr: no node guide, one spine clock root, and the scan hops
====================================================================

The top was synthesized at commit 4af92d5 (the decoder's early gate enables of 21c177e, no node
guide, one spine clock root, 200 ps scan budgets) and placed with interim views of the partition.
The partition was being built again from its committed files on a new machine (run r21), so the
views were written from its clock-tree database with placement parasitics, in one session a corner,
by a copy of the abstract script that reads that database (the outline, pins and obstructions on M1
to M6 are those of the final partition; the SS view gives 290.3 ps of insertion, the routed one
291). The stages ran by make with those views held fixed (``make -o``), as in run r11; the make rule
builds the top against the final views. The machine has 15 cores at 2.0 GHz; the partition's
routing ran beside this run on 6 threads, the top on 8.

Synthesis
---------

.. code-block:: text

   logic cells 37,492, flops 10,200, standard cells 47,692, macros and blocks 9
   cell area 6,912.4 um2, Vt split 11,784 LVT, 26,615 RVT, 9,293 SLVT (19.5%)
   172 s

Placement
---------

Without the node guide, setup repair at placement closed to within half a picosecond of the period
at SS with ideal clocks, against -62.0 ps in r17:

.. code-block:: text

   setup WNS  -0.5 ps
   setup TNS  -0.5 ps
   hold WNS   12.8 ps (ideal clocks)
   cells      54571 (10200 flops), 11549 taps, 9 macros
   cell area  8828.5 um2 (taps included), macros 87052.3 um2, core 132647.2 um2
   utilization 72.3 %
   Vt         20881 LVT, 25928 RVT, 7762 SLVT (SLVT 14.2 %)

   u_spine.u_alloc.g_output[1].u_output.occupancy_charge[0]_reg -> u_spine.u_alloc.g_output[1].u_output.shared_free_reg

The stage took 1,644 s. The picture (``images/r20_gardena_rtr_place.png``) shows the spine's logic
packed between rows y and z around the crossbar, with the spine's ends near the PLL and above row t
sparsely filled.

Clock tree
----------

Every spine register and clock gate hangs on one root beside the trunk's centre buffer, and the tree
builder, run from a temporary clock at that root, traced through the 51 gates:

.. code-block:: text

   clock taps: 8 partition pins, 5135 spine sinks
   partition insertion at SS: 290.3 ps
   spine registers: 5083 free, 5091 gated
   spine pass 0: partitions 573.7 ps, spine registers 469.2 ps (free 473.0, gated 465.4), +4 delay buffers
   spine pass 1: partitions 572.9 ps, spine registers 579.0 ps (free 582.2, gated 575.8), +0 delay buffers

A probe session read every spine register's clock arrival at SS from the saved tree: 10,174 of the
10,200 lie between 525 and 612 ps (free 580.6 ps mean, 23.6 ps deviation; gated 575.8 ps, 15.3 ps);
the other 26 are the reference domain's registers at 264 ps. The gates' own means run from 536.5 ps
(the node output gate) to 592.6 ps (the node pool's entries). In r17 two rows were 90 ps apart, and
gated registers 150 to 190 ps after free ones.

Before repair, with the budgets read again against the tree:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - SS
     - -69.7 ps
     - -6.5 ns
     - -76.5 ps
     - -19.5 ns
   * - FF
     - +143.4 ps
     - 0
     - -56.9 ps
     - -18.9 ns

The worst setup path is a configuration counter (``u_spine.cfg_vc[0]_reg`` to
``u_spine.u_cfg.counter[31]_reg``, -73.0 ps); the gate enables of r17 (-153 ps) no longer appear.
The worst hold paths are the node port's inputs (-77.8 ps at SS: the input's clock takes the early
derate over 540 ps of tree, the register the late one).

Hold repair and the timing engine
---------------------------------

The stage's hold repair ran for over 40 minutes without finishing and was stopped. With the test
controls free, 1,756 endpoints missed hold, and 1,309 of them were scan inputs (``/SI``): the chains
are stitched by location before the tree, so a hop can join registers on different branches. A full
timing update of this design takes 65 s on one thread and 84 s on four (the engine holds 20,712
clock infos and 51,676 tags), and hold repair times the design after each endpoint. Removing the
forwarded clocks, the derates or the exceptions from the constraints changed neither figure much
(70 to 75 s each).

Commit e81ec56 adds a pass at the end of the top's tree script that reads the hold misses once and
gives each short scan hop a string of buffers: on this tree 1,308 hops took 2,825 buffers in 194 s,
and 447 endpoints were left, one of them a scan hop at 0.00 ps.

Global route
------------

Global route was run without repair on the tree above (repair left off in a copy of the level's
settings), to see whether the spine routes before spending repair time on it.

The stage's global route (50 congestion passes) was still in the maze router after 60 minutes and
was stopped. A probe session on the same database with 3 passes and ``-allow_congestion`` finished
the route in 274 s (pin access before it took about 25 minutes on 2 threads):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              853111        187366           21.96%             1 /  0 /  1
   M3             1520657        523795           34.45%             0 /  2 /  2
   M4             1281602        233488           18.22%             0 /  1 /  1
   M5             1230599        382456           31.08%             1 /  1 /  4
   M6              870633         43662            5.01%             2 /  0 /  2
   M7              886018        149706           16.90%             0 /  0 /  0
   Total          6642620       1520473           22.89%             4 /  4 / 10
   Total wirelength: 1003092 um, 60516 nets

The spine is not short of tracks. All ten overflows lie in two places: the first gcell column
inside the east partitions of rows x and t (x 189.24 um, where the partition leaves no vertical
track), at y 53.0 and 377.3 um, that is, in the partitions' pin fields on their inner edge. There
the partition has a pin on every M4 track (521 pins from 43.3 to 95.2 um of its height, 12 in
each 0.57 um gcell), so the edge into such a gcell has exactly as many tracks as pins, and a net
brought in through a neighbour's row has no track left. The nets named are the configuration and
slot pins (``sp_cfg_*``, ``sp_slot_*``) and the tap net ``clk_tap_t_clk``, which has the trunk's
double width and spacing; the router took that rule off the four tap nets to make room. In run
r17, with the node guide, the same probe left 174,702 overflows.

Three more probes of the same kind (3 passes, the same database, 2 to 4 threads) each changed one
thing:

.. list-table::
   :header-rows: 1

   * - probe
     - overflow
     - where
   * - M4 and M6 capacity not derated
     - 52
     - the same east pin fields, now at y 270 and 380 um
   * - no double-width rule on the four tap nets
     - 170
     - one net (167) on M3 through partition ``u_link_xn`` at x 107.7 um, and 3 on M7
   * - east partitions moved east by one 0.432 um step
     - 167
     - the same single net through ``u_link_xn``; none in the pin fields

The net in the last two runs joins an output port buffer at the south edge (91.9, 1.9 um) to a
repair buffer that the placer set in the channel between rows x and y (99.3, 112.3 um), straight
across the partition, which is open to the top on M7 only. With three passes the router left it on
M3; it is a single net, and the stage's passes had room to move it. The move of the east column is
the fix taken (commit 062b74f): before it, the column stood one grid step west of the west column's
mirror, and its pins fell 0.024 um past a gcell line, in the first column of gcells inside the
partition (x 189.24 to 189.81 um), whose vertical capacity is zero.

Not run in r20: repair after the tree and at global route, detailed routing, GDS and sign-off.
