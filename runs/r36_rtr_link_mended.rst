rtr_link: rebuild on the mended RTL
===================================

Run r36 rebuilds the partition from synthesis on 83a289f, whose partition RTL differs from the freeze
by two mends of 5c50e4d: the route stage takes every term of a head's route from one cycle's COORD and
RING (60 flops), and the slot pipeline flags slot 0 as the broadcast leaves it, so the first frame
after a core reset is marked. The flow, settings and thread count (8) are r28's.

First attempt
-------------

The floorplan sized the core from the netlist's cell area at 52% utilization. The mends add about
200 cells, so the die grew from 111.024 x 97.200 um to 111.456 x 97.740 um, and the top's die with it
to 309.312 x 437.400 um. Sign-off on that build passed every check but one:

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 10894 (at most 10792)

The outline is frozen with the RTL, so the floorplan now takes it as fixed (89e498a) instead of
sizing it. The top's run was stopped in its clock tree and started again on the second attempt's
views.

Second attempt
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - r28
     - r36
   * - die, cells placed (sign-off)
     - 111.024 x 97.200 um, not recorded
     - 111.024 x 97.200 um, 29,289
   * - flow: setup SS and hold FF at global route, after repair
     - +6.6 ps, +11.2 ps
     - +6.7 ps, +10.7 ps
   * - router violations by pass
     - 7,027, 750, 363, 8, 2, 2, 0
     - 7,222, 857, 488, 15, 3, 3, 0 (972 s for the route stage at 8 threads)
   * - sign-off: setup slack (SS), hold slack (FF)
     - +1.0 ps, +7.1 ps
     - +10.0 ps (output sp_after_len[13]), +8.4 ps
   * - clock latency at SS, clock skew, clock slew at TT, port skew at SS
     - 203.8 ps, 21.3 ps, 45.0 ps, 11.7 ps
     - 205.1 ps, 22.7 ps, 47.7 ps, 9.5 ps
   * - power in the bench workload, clock power
     - 36.66 mW, 3.50 mW
     - 36.85 mW, 3.56 mW
   * - static IR drop
     - 0.34%
     - 0.27% (1.87 mV, VSS)
   * - utilization (sign-off's figure), wire length
     - 57.1%, 186,669 um
     - 57.8%, 185,959 um

``signoff run signoff/rtr_link.toml --record -j 3`` on the second attempt's final database:

.. code-block:: text

   SIGNOFF PASS rtr_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant draw catches 30 of 30 and 17 of 20, with the three survivors of r28 (94, 96 and 107), and
coverage is 98.8% of lines and 97.6% of branches. The views for the top were written from this run,
one corner a session (``make abstract``). The picture is ``runs/images/r36_rtr_link_final.png``.
