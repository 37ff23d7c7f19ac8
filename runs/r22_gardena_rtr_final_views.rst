gardena_rtr: placed against the partition's final views
=======================================================

The top ran by make at commit e81ec56 against the views of run r21 (``make cts
LEVEL=gardena_rtr THREADS=8``), on the floorplan of run r20.

Placement
---------

.. code-block:: text

   setup WNS  -13.7 ps
   setup TNS  -13.7 ps
   hold WNS   13.1 ps (ideal clocks)
   cells      54607 (10200 flops), 11549 taps, 9 macros
   cell area  8842.7 um2 (taps included), macros 87052.3 um2, core 132647.2 um2
   utilization 72.3 %
   Vt         20913 LVT, 25924 RVT, 7770 SLVT (SLVT 14.2 %)

   u_spine.u_alloc.g_output[0].u_output.private_free[1]_reg -> u_spine.u_alloc.g_input[0].u_input.last[1]_reg

One endpoint misses, by 1.4% of the period; the stage took 2,183 s. With the interim views of r20
the same stage ended at -0.5 ps.

Clock tree
----------

.. code-block:: text

   clock gates sized up to x4: 51
   spine pass 0: partitions 570.9 ps, spine registers 457.3 ps (free 457.0, gated 457.5), +5 delay buffers
   spine pass 1: partitions 570.1 ps, spine registers 592.0 ps (free 591.2, gated 592.8), -1 delay buffers
   spine pass 2: partitions 570.1 ps, spine registers 566.0 ps (free 565.2, gated 566.8), +0 delay buffers

The scan-hop pass read 1,608 hold misses, 1,227 of them scan hops, and gave those their buffers.
Before repair, with the budgets read again, the worst setup path missed by 66.2 ps at SS. The stage
was stopped in hold repair, 16 minutes in, when the east column's move (commit 062b74f) made this
floorplan obsolete; the top runs again from its floorplan as run r23.
