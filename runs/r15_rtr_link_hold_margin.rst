rtr_link: hold repaired with 12 ps in hand
==========================================

The partition went through every stage again at commit 26bd95c: hold repair with a margin of 12 ps
instead of 6, and a buffer for any scan hop off a port's net. ``signoff run signoff/rtr_link.toml
--record -j 6`` then ran on the result and wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (FF)
     - other
   * - placement (ideal clocks)
     - +0.2 ps
     - n/a
     - 25,010 cells, 53.4%, SLVT 2.1%
   * - clock tree, after repair
     - +1.2 ps
     - +8.0 ps
     - 7,930 hold buffers (5,284 in r13)
   * - global route, after repair
     - -2.6 ps (TNS -7.7 ps)
     - +6.9 ps
     - no overflow, 234 more hold buffers
   * - detailed route and fill
     - n/a
     - n/a
     - 7,847 violations after the first pass, 0 after the seventh (2,968 s), 186,617 um, 318,542 vias
   * - final, extracted
     - +1.6 ps
     - +3.1 ps
     - 62.2% utilization (sign-off's figure)

Sign-off passed 26 checks, slack among them (setup +8.6 ps and hold +3.1 ps at their worst
corners), and failed two:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: sp_link_up
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row rtr_link:record: remove the row

The record row was stale once ``--record`` wrote the figures, and is gone. The buffer for the scan
hop left the flop's net holding both the port and that buffer, which sign-off still counts as logic
at the port. The next run (r18) gives such a port a buffer of its own instead.

Other figures: power 36.5 mW in the bench workload, IR drop 0.47% on VSS, clock slew 26.4 ps at TT,
port skew 29.4 ps at SS, coverage 98.8% of lines and 97.6% of branches, mutants 28 of 30 and 17 of 20,
gate-level bench 24 of 24.
