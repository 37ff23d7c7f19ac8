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

Later stages
------------

The clock tree stage was running when this record was written; its results, global and detailed
routing, GDS and sign-off are not in this record.
