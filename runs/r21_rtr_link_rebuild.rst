rtr_link: built again from the repository on a new machine, signed off
======================================================================

The build folder was lost with the machine that held it, so the partition went through every
stage again from the committed files at commit 21c177e, whose partition sources, scripts and
constraints are those of run r19 (``make final abstract LEVEL=rtr_link THREADS=6``, the thread
count of r19). The new machine has 15 cores at 2.0 GHz. ``signoff run signoff/rtr_link.toml
--record -j 5`` then ran on the result.

.. code-block:: text

   SIGNOFF PASS rtr_link: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r21
   * - synthesis
     - 24,810 cells
     - 24,810 cells (64 s)
   * - placement (SS, ideal clocks)
     - not recorded
     - setup +0.2 ps, 25,010 cells, 53.4%, SLVT 2.1% (194 s)
   * - router violations by pass
     - 8,153, 857, 500, 9, 3, 3, 0 (4,148 s)
     - 8,162, 859, 505, 9, 3, 3, 0 (9,950 s, the whole route stage)
   * - flow's final report: setup SS, hold FF
     - +1.3 ps, +0.7 ps
     - +1.3 ps, +0.7 ps
   * - sign-off: setup slack, hold slack
     - +7.9 ps, +0.7 ps
     - +7.879 ps, +0.737 ps
   * - wire length, power in the bench workload
     - 186,562 um, 36.4809 mW
     - 186,560 um, 36.4813 mW

The detailed router's passes differ by a few violations from r19's, so the layout is not the same
to the wire, but every timing figure that sign-off records is. The partition's timing views for
the top were written from this run, one corner a session: the SS view gives 291.4 ps of insertion.
The route stage took 2.4 times as long as r19's on the earlier machine.
