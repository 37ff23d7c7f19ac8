rtr_link: the ECO stage routed clean
====================================

The ECO stage (``flow/eco.tcl``) ran again on the final database of run r09, by hand with the
partition's settings at 6 threads. Its first run (record r09) stopped in the detailed router with
DRT-1231 after sweeping the whole block for 33 minutes.

Three causes were found, each from the router's reports:

- The script set the held cells back to PLACED before ``detailed_placement``, so the legalizer was
  free to move all 33,034 cells. Only new and resized cells move now (44 cells, 2.3 um at most).
- Wires were taken off only the nets of new and resized cells. Cells whose pins were swapped, loads
  moved onto a new buffer's net and cells that abut a changed cell in its row are now included
  (87 changed cells, 230 nets).
- 541 of the 606 violations left after the second pass were on clock nets that the ECO had not
  touched, most of them the double spacing of the tree's non-default rule against rails and pins.
  The router's first passes skip a net that already has wires, so they never converged. The rule is
  now taken off the nets that keep their wires for the detailed route, and put back afterwards.
  Why the router flags these wires when it reads them back was not found.

.. list-table::
   :header-rows: 1

   * - run
     - pass 1
     - pass 2
     - pass 3
     - pass 4
     - pass 5
     - pass 6
   * - first (r09)
     - 611
     - 539
     - DRT-1231
     -
     -
     -
   * - cells locked, wider clean-up
     - 2,471
     - 606
     - DRT-1231
     -
     -
     -
   * - clock rule taken off for the route
     - 532
     - 20
     - 18
     - 1
     - 1
     - 0

The stage took 1,047 s (detailed route 11.6 minutes) and 13.3 GB. It inserted 42 hold buffers,
swapped the threshold voltage of 2 cells and the pins of 1. Slack on its own extracted parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - before
     - after
   * - SS setup WNS
     - -2.8 ps
     - +2.3 ps
   * - FF hold WNS
     - -2.9 ps (TNS -7.8 ps)
     - +2.7 ps

Not done: the stage's GDS and a sign-off run on it. Whether clock wires rerouted while the rule was
off now run at default spacing was not checked. Sign-off reads the final database of each run, so
the partition in later runs meets hold with a larger margin in its own repair instead (record r15).
