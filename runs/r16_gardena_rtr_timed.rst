gardena_rtr: placed and clocked with timing that sees the scan flops
===================================================================

The top was synthesized, placed and given its clock tree at commit f0a9350 (the reset pipeline
change included) with the flow of that commit and the partition views of run r13. The stages ran by
hand with those views held fixed, since the make rule ties the top to the partition's final views
while the partition was being built again (run r15); the scripts and settings are the committed
ones.

Placement
---------

With the scan flops in place from the start (record r12), the timing-driven placer and setup repair
saw the real paths. Repair took the allocator loop from about -1,036 ps to -92.6 ps:

.. code-block:: text

   setup WNS  -92.6 ps
   setup TNS  -4597.3 ps
   cells      53824 (10200 flops), 11549 taps, 9 macros
   utilization 72.2 %
   Vt         20796 LVT, 25281 RVT, 7747 SLVT (SLVT 14.4 %)

   u_spine.u_alloc.g_output[1].u_output.shared_free_reg -> u_spine.u_alloc.g_input[1].u_input.discard[0]_reg

The stage took 1,642 s, most of it in ``repair_timing``. Placed timing at SS within about 5% of the period
(50 ps) is not met: -92.6 ps is 9.3%.

Clock tree
----------

All 51 spine clock gates were sized to x4 before the tree. The delay chains then set each row's
spine registers, gated ones included, to arrive with the partitions' registers on average:

.. code-block:: text

   partition insertion at SS: 288.4 ps
   row x: partitions 556.6 ps, spine registers 611.8 ps   (5,216 registers, chain fully removed)
   row y: partitions 553.5 ps, spine registers 542.8 ps   (1,427 registers)
   row z: partitions 553.4 ps, spine registers 545.7 ps   (2,235 registers)
   row t: partitions 553.9 ps, spine registers 541.6 ps   (1,296 registers)

Row x, which holds the node units, cannot come earlier with this structure: its gated branches sit
behind the gate and a tree of their own. The averages hide the spread inside a row. Gated
registers are clocked up to 633 ps, while the clock gates themselves and the free registers near the
root are clocked at about 380 ps, so a gate's enable from a gated register loses about 250 ps. Hold
repair then needed 10,631 buffers, in 1,978 s for the whole stage:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - SS
     - -212.7 ps
     - -38.1 ns
     - +7.3 ps
   * - FF
     - +68.3 ps
     - 0
     - +3.5 ps

The worst path is the configuration decoder's CRC check into a counter's clock gate enable, 830 ps
of logic launched at 633 ps and captured at the gate's clock pin at 380 ps:

.. code-block:: text

   632.7 ^ u_spine.cfg_payload[117]_reg/CLK
   ...   XOR2, XNOR2 x 11, AND5, AND4, OAI21
   1534.1 ^ u_spine.u_cfg.g_counter[0].u_counter_gate.u_icg/ENA (ICGx4_ASAP7_75t_R)
   1380.4   clock at the gate, setup 73.1 ps, slack -212.7 ps

Global route
------------

Pin access found a planar access point on every macro pin, the PLL's included (``#macroNoAp = 0``).
Global routing was still in the router's congestion iterations (``FastRouteCore::mazeRouteMSMD``)
after 60 minutes, where run r11 took under 5 minutes for the whole stage, and it was stopped.

.. image:: images/r16_gardena_rtr_cts.png

The picture of the clock tree's database shows why: the node guide north of the PLL (hatched) is
almost empty, and the rest of the spine is packed. The floorplan put 5,718 cells in the guide, but
the database after the tree has 81 members. The scan swap rebuilds each flop, and the rebuilt flop
joined no group, so the node units' 5,600 registers were placed all along the spine (their mean y
is 207 um, against a guide from 37 to 105 um). This was so in every run of the top since the swap
was added. The swap now puts each rebuilt flop back into its group (run r17).
