gardena_rtr: the CRC-failure count registered
=============================================

Run r25 builds the top from synthesis with the RTL of commit 6ba7282, where a configuration packet's
CRC failure is registered before it reaches its counter, against the partition views of run r21.
Synthesis, floorplan, grid, placement and clock tree ran at six threads
(``make grt LEVEL=gardena_rtr THREADS=6``, with ``-o build/rtr_link/6_grt.odb`` as record r24
explains); global routing ran with the settings of commit 35975f3.

Why the RTL changed
-------------------

In run r24's probe, setup repair with global-route parasitics stopped at -28.7 ps on
``u_spine.u_cfg.counter[26]_reg``, a bit of the CRC-failure counter. The path ran 28 stages from the
node's eject register ``u_spine.u_node.eject_control[6]_reg`` through the configuration receiver's
CRC check into the enable of the counter's 32 registers:

.. code-block:: text

   u_spine.u_node.eject_control[6]_reg/CLK   549.0
   ...  XNOR2 / XOR2 stages of the CRC check, then the counter's enable tree
   u_spine.u_cfg.counter[26]_reg/D          1529.3   slack -65.9 ps before repair

Nothing else reads the failure, so it is now counted a cycle later, and the registered failure wakes
the counter's clock gate. The bench, the mutant draws and coverage pass on the new RTL
(``signoff run signoff/gardena_rtr.toml --only lock,design,bench,mutants`` and ``--only coverage``):
16 of 16 bench items, 26 of 30 and 17 of 20 mutants caught, the same survivors as before under new
numbers.

Placement and clock tree
------------------------

.. code-block:: text

   setup WNS  -17.1 ps
   setup TNS  -45.7 ps
   cells      53225 (10201 flops), 11549 taps, 9 macros
   cell area  8675.4 um2 (taps included)
   Vt         20194 LVT, 25977 RVT, 7054 SLVT (SLVT 13.3 %)

   spine pass 2: partitions 570.3 ps, spine registers 568.6 ps (free 565.4, gated 571.7)
   scan hops short of hold: 1545, given 2415 buffers
   [INFO RSZ-0032] Inserted 2982 hold buffers.

   ss  setup WNS    -57.4 ps  TNS      -3826.0 ps
   ss  hold  WNS      7.0 ps  TNS          0.0 ps
   ff  setup WNS    155.1 ps  TNS          0.0 ps
   ff  hold  WNS      2.5 ps  TNS          0.0 ps

Placement took 1,153 s and the clock tree 1,862 s. The picture is
``images/r25_gardena_rtr_place.png``: as in r23, the spine's cells fill the column between the
partitions densely from the second row of partitions from the north down to the south row, and thin
out toward the PLL and the north edge. The worst setup path after the tree runs inside
the allocator, from ``g_output[8].u_output.owned[1]_reg`` to ``g_input[0].u_input.last[0]_reg``.

Global route
------------

Before repair, with global-route parasitics:

.. code-block:: text

   ss  setup WNS    -92.9 ps  TNS     -12786.9 ps
   ss  hold  WNS    -19.4 ps  TNS      -2733.6 ps
   ff  setup WNS    207.5 ps  TNS          0.0 ps
   ff  hold  WNS    -11.9 ps  TNS       -693.2 ps

   u_spine.u_cfg.u_rx.read_slot[9]_reg -> u_spine.ring[19]_reg

Against r24 on the earlier RTL (-148.7 ps, TNS -31.0 ns), both figures are better; the allocator
path that r24 found worst is not among the five worst here. The worst path now runs from
the configuration receiver to the ring-size register, and its capture clock arrives 81 ps before
its launch clock (457.3 against 538.1 ps).

Repair then followed the top's settings for the stage (worst endpoint, at most 300 iterations, no
last-gasp pass), and the stage ended at 22:17, after 4,039 s in all:

.. code-block:: text

   [INFO RSZ-0094] Found 732 endpoints with setup violations.
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       final |       0 |    1192 |       13 |      2 |    26 |    +0.0% |  -23.589 |    -1646.5 |     -224.0 |     69 | u_spine.u_alloc.g_input\[0\].u_input.last\[0\]_reg/D
   [INFO RSZ-0051] Resized 1192 instances: 65 up, 0 up match, 0 down, 1127 VT
   [INFO RSZ-0046] Found 940 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 959 hold buffers.
   Total          6591482       1505418           22.84%             0 /  0 /  0

   ss  setup WNS    -51.5 ps  TNS      -1025.9 ps
   ss  hold  WNS     -1.0 ps  TNS         -1.0 ps
   ff  setup WNS    187.8 ps  TNS          0.0 ps
   ff  hold  WNS     -2.0 ps  TNS         -6.5 ps

   u_spine.u_alloc.g_output[1].u_output.private_free[1]_reg -> u_spine.u_alloc.g_input[1].u_input.remaining[9]_reg

Setup repair took the worst path from -92.9 to -23.6 ps, mostly by swapping 1,127 cells to a faster
threshold voltage. The 959 hold buffers and the second global route of the repaired nets then cost
28 ps: after the stage, the worst paths are again the allocator's loop into input 1's ``remaining``
and ``last`` registers (-51.5 ps; TNS -1.03 ns). Global routing leaves no overflow, with 22.8% of the
resources used and 988,085 um of wire. The design area is 96,526 um2 (73% of the core, partitions
and PLL included), 61,303 cells with taps.

Detailed route
--------------

With no overflow and TNS at -1.03 ns, detailed routing began at 22:22
(``make route LEVEL=gardena_rtr THREADS=12``), so that the top has a routed database for the ECO
stage and sign-off; the setup misses left go to the ECO stage.

Pin access took 2.5 minutes and track assignment 35 s. The router's first pass took 23 minutes
at up to 19.3 GB and left 28,992 violations (the partition's first pass left 8,162 in r21).
The second pass took 38 minutes (peak 22.1 GB) and left 6,674 violations, with 875,701 um of
wire and 723,383 vias. The third to fifth passes left 5,767, 339 and 50 violations in 25, 15 and
6 minutes, the sixth 24 and the seventh and eighth 21 each; at 00:59 the router was still working on those
21, with no routed database written yet.
