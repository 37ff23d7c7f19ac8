gardena_rtr: the node units back in their guide
===============================================

The top's power grid and placement ran again at commit a2815ce, whose scan swap puts each rebuilt
flop back into its placement group, on r16's floorplan and with the partition views of r13. The
node guide north of the PLL now holds all 5,718 cells that the floorplan gave it (81 in r16).

.. list-table::
   :header-rows: 1

   * - placement
     - r16
     - r17
   * - setup WNS at SS (ideal clocks)
     - -92.6 ps
     - -62.0 ps
   * - setup TNS
     - -4.6 ns
     - -8.9 ns
   * - cells (taps not counted)
     - 53,824
     - 53,249
   * - SLVT share
     - 14.4%
     - 13.1%
   * - stage time
     - 1,642 s
     - 1,022 s

Setup repair ended at +0.07 ps with no violating endpoint, and legalization then cost 62 ps. The
worst path is now in the configuration decoder, from ``u_spine.u_cfg.u_rx.read_slot[1]_reg`` to
``u_spine.u_cfg.u_reply.entry_data[50]_reg``, where r16's was the allocator loop.

Clock tree
----------

With the node units in one place, the rows' spine registers end within 17 ps of the partitions'
registers on average (r16: row x 56 ps late), and hold repair needed 1,918 buffers instead of
10,631. The stage took 632 s (1,978 s in r16).

.. code-block:: text

   row x: partitions 559.9 ps, spine registers 573.2 ps   (5,905 registers)
   row y: partitions 558.2 ps, spine registers 566.4 ps   (1,764 registers)
   row z: partitions 558.1 ps, spine registers 574.7 ps   (1,855 registers)
   row t: partitions 558.4 ps, spine registers 572.0 ps   (650 registers)

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - SS
     - -167.6 ps
     - -43.3 ns
     - +6.3 ps
   * - FF
     - +100.4 ps
     - 0
     - -0.0 ps

The worst path is again a configuration counter's clock gate enable: launched at 601.5 ps from
``u_spine.cfg_payload[42]_reg``, it reaches ``u_spine.u_cfg.g_counter[0].u_counter_gate.u_icg/ENA`` at
1,496.5 ps, while the gate is clocked at 390.0 ps. Such gates hang on the spine root's tree beside
their own registers' parents, so every enable loses the gate and its subtree, about 200 ps. Setup
repair waits for global route at the top.

Global route
------------

Global routing with the flow's settings was still in the router's maze stage
(``FastRouteCore::mazeRouteMSMD``) after 30 minutes, as in r16, where run r11 had routed the top in
under 5 minutes with no overflow. A second session with only 5 congestion iterations and
``-allow_congestion`` was started to read the overflow and its map, and had not finished either when
this record was written. The cause is not found. What differs from r11 is the placement: r11's
placer and repair did not see the scan flops (record r12), and the timed placement packs the spine's
logic tighter around the crossbar. Detailed routing, GDS and sign-off of the top were not reached.
