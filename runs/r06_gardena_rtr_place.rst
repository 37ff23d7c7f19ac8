gardena_rtr: placement of the assembled router
==============================================

``make place LEVEL=gardena_rtr`` placed the top (NUM_VC 2) with the eight partitions from their
placed abstract and SS timing view, the PLL and the spine logic. The die comes from the partition
outline: 300.672 x 422.280 um, the partitions in rows t, z, y and x with 10.1 um between rows, 7.8 um
strips at the east and west edges and a 70.4 um spine. The runs below changed only the spine's
placement settings; the figures are at SS with ideal clocks, ``repair_design`` and no setup repair.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - result
   * - a
     - guides for the node units and for each row's crossbar
     - ``[ERROR DPL-0036] Detailed placement failed`` on 1,295 instances
   * - b
     - the same guides, timing-driven or routability mode
     - ``[ERROR GPL-0307] RePlAce divergence detected``
   * - c
     - the same guides, wire length only
     - placed, setup WNS -1,985.3 ps, TNS -1,664,858 ps
   * - d
     - node guide only
     - placed, setup WNS -834.0 ps, TNS -420,095 ps
   * - e
     - node guide only, timing-driven global placement
     - placed, setup WNS -372.9 ps, TNS -188,534 ps, 55,679 cells, SLVT 8.3%
   * - e2
     - run e repeated on the flow and RTL of 071b121, from a clean clone
     - placed, setup WNS -381.3 ps, TNS -184,182 ps, 55,644 cells, SLVT 8.3%

The placer keeps every cell that is not a member out of a guide. Synthesis keeps names on flops
only, so the row guides held about 400 cells each, the spine beside rows y, z and t stayed empty, and
run c put the allocator's unnamed logic into the 10 um channels between the partitions, with chains
of wire buffers on every allocator path. Without the row guides (run d) the allocator gathers in the
spine by connectivity, and timing-driven placement (run e) pulls its loop together.

.. image:: images/r06_gardena_rtr_place.png

The worst paths of run e are all inside the allocator's one-cycle loop, for example
``u_spine.u_alloc.g_input[6].u_input.skip_none[1]_reg`` to ``u_spine.u_alloc.g_input[1].u_input.discard[0]_reg``
at -381.3 ps in run e2. A fence that held the allocator's flops and the logic that only
feeds them in a 70 x 70 um band at the middle of the spine, tried in a copy of the flow, placed at
-1,270 ps with the row guides still in, and diverged (GPL-0307) with channel blockages and no row
guides, so it is not in the flow. The loop itself still needs about 25 gates (run record r04), which is the
next change.

Not judged: hold (ideal clocks), the clock tree, routing, scan and the flat timing across both levels.
