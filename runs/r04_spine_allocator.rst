Spine: the allocator cannot take the partition pins combinationally
===================================================================

The spine (``rtr_spine`` alone, NUM_VC 2 and 4) was placed as a 70 x 400 um strip with each
partition's ``sp_`` pins on the edge beside its row, global placement at a density of 0.45,
``repair_design``, detailed placement and ``estimate_parasitics -placement``. The ``sp_`` inputs had
an input delay of 470 ps (530 ps left in the spine, as the plan budgets) and the outputs the same.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - instances
     - setup WNS
     - setup TNS
   * - base
     - first RTL, NUM_VC 4
     - 71,881
     - -1,424.2 ps
     - -3,224,916 ps
   * - v1
     - next states prepared for both grant outcomes, AND-OR winners
     - 70,038
     - -1,145.9 ps
     - -2,393,441 ps
   * - v4
     - head and next readiness side by side (reverted)
     - 79,603
     - -1,196.6 ps
     - -2,445,260 ps
   * - v5
     - v1, one-hot wide reads, NUM_VC 2
     - 55,519
     - -1,110.1 ps
     - -1,449,998 ps

Every one of the 200 worst endpoints was an allocator input-channel register. A typical path from v5:

.. code-block:: text

   Startpoint: sp_link_up[6] (input port clocked by clk_core)
   Endpoint: u_alloc.g_input[1].u_input.count[2]_reg
        470.0  470.0 v input external delay
        188.0  658.0 ^ _43652_/Y (INVx1_ASAP7_75t_R)
        ...                       (30 stages and placement buffers across the spine)
          0.1 2063.7 ^ u_alloc.g_input[1].u_input.count[2]_reg/D (DFFHQNx1_ASAP7_75t_L)
        -16.4  953.6   library setup time

The path starts at a far row's pin, crosses the spine to the allocator, and goes through output
readiness, the input and the output arbiter and the channel's next-state logic in one cycle. No
restructuring of the arbiters fits that into the 530 ps the plan leaves after the partition's pin
register. The fix changes the spine's inner pipeline, not the ports: every ``sp_`` input is registered
once before the allocator, the partitions also present the packet after next, so that one phit per
cycle per channel still holds with two granted tails not yet reflected, and the slot look-ahead
arrives one cycle earlier. Best-effort phits wait one cycle longer inside the router; the reserved
bound, the credit bound and every cycle count at the pins are unchanged.

Two later passes on the same strip, NUM_VC 2, with the allocator's cells fenced in a band across
the middle of the spine:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - setup WNS
     - setup TNS
     - crossbar P1 to S1
     - allocator loop
   * - v9
     - every allocator input registered, packet after next presented
     - 49,550
     - -657 ps
     - -815 ns
     - -548 ps
     - -449 ps
   * - n5
     - data select from the registered grant, one-hot routes before the input register
     - 49,162
     - -473 ps
     - -660 ns
     - -473 ps
     - -413 ps

Placement moves these figures by about 50 ps from run to run. The allocator loop is still about 25
gates from a skip register through both arbiters to the channel's remaining count. The crossbar path
from a far row spends about 350 ps in wire alone before its select, so it needs a floorplan change (a
partial OR in each row, or the rows' inputs nearer the middle) as well as RTL work. Both are open, and
the spine does not yet meet the 5% goal.
