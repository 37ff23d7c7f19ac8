NUM_VC from the first synthesis
===============================

``NUM_VC`` is the design's sizing parameter, accepted from 2 to 6. The rule is to take the accepted
value that brings one partition nearest to its planned 24,000 cells. ``rtr_link`` was synthesized by
``make synth LEVEL=rtr_link`` (``flow/synth.tcl``, SS corner, LVT, RVT and SLVT offered, 1,000 ps
target) with the package constant set to each value in turn, on the same RTL:

.. list-table::
   :header-rows: 1

   * - NUM_VC
     - standard cells
     - flops
     - cell area (um2)
     - SLVT share
   * - 2
     - 24,217
     - 5,985
     - 3,606.6
     - 5.9 %
   * - 3
     - 26,309
     - 6,277
     - 3,862.4
     - 5.8 %
   * - 4
     - 28,002
     - 6,569
     - 4,070.2
     - 5.9 %

NUM_VC 2 is nearest, so ``rtl/rtr_pkg.sv`` sets it. The top level's own logic (the spine, with the
partitions as black boxes) synthesized to 47,106 cells at NUM_VC 2 in the same session, against
60,466 at NUM_VC 4. Values 5 and 6 were not synthesized, since the count rises with NUM_VC.
