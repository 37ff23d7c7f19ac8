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
