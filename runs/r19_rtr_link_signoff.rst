rtr_link: signed off
====================

The partition went through every stage again at commit f57a0ba, whose scan stitching keeps a
chain-fed port on its own net behind a buffer, with the flop moved to a new net
(``make final abstract LEVEL=rtr_link THREADS=6``). ``signoff run signoff/rtr_link.toml --record
-j 14`` then ran on the result and wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS rtr_link: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst corner)
     - +7.9 ps
   * - hold slack (worst corner)
     - +0.7 ps
   * - clock slew at TT, port skew at SS
     - 26.0 ps, 29.7 ps
   * - utilization (sign-off's figure)
     - 62.2%
   * - power in the bench workload, IR drop
     - 36.5 mW, 0.47%
   * - coverage, mutants
     - 98.8% of lines and 97.6% of branches, 28 of 30 and 17 of 20
   * - router violations by pass
     - 8,153, 857, 500, 9, 3, 3, 0 (4,148 s)

Hold at FF is +0.7 ps on the flow's own extraction and at sign-off, against the 12 ps the repair
kept in hand at global route, so the partition has little hold margin left for flat timing across
both levels, which has not been run.
