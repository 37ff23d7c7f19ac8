rtr_link: placed timing with scan margin
========================================

These runs took the partition through the project's synthesis, floorplan, grid and placement scripts
with ``constraints/rtr_link_func.sdc`` (port budgets of the plan, 5% derates, 10% on the SRAMs),
timing-driven global placement, ``repair_design``, detailed placement and
``estimate_parasitics -placement``, with ideal clocks and no ``repair_timing``. To stand in for the
scan flops that the flow does not insert yet, 18 ps was added to the setup uncertainty at every
register (48 ps in all), and the output delays were cut by 18 ps so that the ports keep their 30 ps.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - NUM_VC
     - cells
     - setup WNS
     - setup TNS
     - worst paths
   * - base
     - first RTL
     - 4
     - 26,379
     - -161.5 ps
     - -41,317 ps
     - ``rst_n`` fanout (about 750 endpoints)
   * - base2
     - first RTL
     - 2
     - 23,974
     - -25.2 ps
     - -2,334 ps
     - ``rst_n`` fanout, ``sp_link_up``
   * - r6
     - resets registered, pin flops kept apart
     - 2
     - 25,552
     - -14.0 ps
     - -14.7 ps
     - ``sp_after_len`` pins placed on the north edge
   * - r7
     - as r6, ``sp_after_*`` in the inner pin group
     - 2
     - 25,552
     - -15.9 ps
     - -27.0 ps
     - ``sp_head_port`` flop to pin, 3 endpoints

The synchronous resets came straight from the pins to about 2,000 flops within the 350 ps that the
plan leaves inside the partition. They are now registered once at the inner edge, so the partition
leaves reset one cycle after its pins; the spine's own reset pipeline is one stage longer to match.
Synthesis had also merged pin flops with internal flops of the same value, which loaded the pin
paths; the pin flops are now separate copies. In r7 every internal path passes (grant to head
pointers +44 ps, P2 to P3 +57 ps). The three failing endpoints are flop-to-pin paths whose flops were
placed away from their pins; that is for the placement scripts, not the RTL.

Not judged here: hold (ideal clocks, -12 ps), the clock tree, routing and real scan flops.
