Placement timing blind to the scan flops, and PLL pins the router can reach
===========================================================================

Two faults found in the flow, each with a trial that shows the cause, and the fix that followed.

Placement timing
----------------

Records r07, r10 and r11 reported a placed top within a few picoseconds of the period, while every
later stage, each a fresh OpenROAD session, read about -1 ns. A fresh session on r11's placed
database, with the same constraints and wire models, read the same -1,036.5 ps as before. Then one
flop on that path was rebuilt in that session the way the scan swap rebuilds every flop
(``odb::dbInst_destroy`` and ``odb::dbInst_create`` under the same master and name, with its nets
connected again):

.. code-block:: text

   A fresh: -1036.5063293554679
   B recreated: -1010.1625132326876
   report_checks -from .../link_up_reg/CLK           No paths found.

The rebuilt flop launches nothing in that session, and reading the SDC again does not change it.
The placement stage swapped all 10,120 core flops in its own session, so its timing-driven placer,
``repair_timing`` and its report saw only the ports, the SRAMs and the 32 reference-domain flops. The
top's setup repair at placement found 1 violating endpoint, and the partition's found none. The
partition was still repaired in its tree and global-route stages, which read a fresh database.

The swap now ends the power grid stage, so placement reads scan flops from a fresh session. The
unconstrained-endpoint gate moved after the chains are stitched, since an unstitched scan input is an
endpoint without a constraint. The partition's placement stage and a fresh session now agree
(setup WNS +0.2 ps both).

PLL pins
--------

Run r11 stopped in the detailed router with ``DRT-0073 No access point for u_pll/REFCLK``. A small
design holding only the PLL, its keep-out obstructions and a net from each pin to an I/O pin tried
one abstract at a time:

.. list-table::
   :header-rows: 1

   * - PLL view
     - result
   * - M5 pins 576 nm deep in slots of the M5 obstruction, M1-M7 otherwise closed (r11's view)
     - DRT-0073
   * - the same with no obstruction at all
     - access points found (the route was not followed to its end)
   * - the same with M6 and M7 open over the macro
     - routed, 0 violations
   * - the same with M4 open and M6 closed
     - DRT-0073
   * - the same with M6 open in a 0.7 um strip along the north edge
     - access points found; 4 violations left after 53 passes, stopped at 10 minutes
   * - the same with M6 open only in a small window over each pin
     - DRT-0073
   * - M4 pins under M5 slots, as the SRAM views' pins are reached from above
     - DRT-0073
   * - M5 pins 84 nm deep at the edge, under an obstruction of M1-M7 over the whole macro
     - routed, 0 violations, with and without the keep-out

The last is the new view (``views/gardena_pll_views.tcl``). It also keeps every foreign wire off the
macro, which the data sheet asks for. The router leaves each pin on its M5 track through the north
edge and the open M5 strip of the keep-out.
