Both levels rebuilt from the committed flow
===========================================

The machine that held run r37 was replaced, and with it every database of r37 and r36. Run r38
rebuilds both levels from synthesis on the committed flow at 41e31a4, with the thread counts of
those runs: 8 for the partition (r36) and 10 for the top (r37). The RTL is 83a289f's.

Partition
---------

``make abstract LEVEL=rtr_link THREADS=8`` rebuilt the partition through its final database and
its three timing views, one corner a session, in 42 minutes. Every figure that r36 recorded came
out the same: 25,010 cells from synthesis, router violations by pass 7,222, 857, 488, 15, 3, 3, 0.

``signoff run signoff/rtr_link.toml --record -j 4`` on it (1,393 s):

.. code-block:: text

   SIGNOFF PASS rtr_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal r36's row of ``runs/signoff.csv`` (setup +9.975 ps, hold +8.417 ps, 36.851 mW,
185,960 um of wire), so the file did not change. A first start of this run was stopped after its
lvs check found no partition GDS: ``make abstract`` writes the views but not the GDS, which
``make build/rtr_link/8_final.gds`` then streamed.

Top
---

``make eco LEVEL=gardena_rtr THREADS=10`` on the partition's new views rebuilt the top from
synthesis. Each stage's figures so far equal r37's (record r37):

.. code-block:: text

   placement      setup -30.0 ps, TNS -296.0 ps (ideal clocks); 55,291 cells, 72.3%   949.5 s
   clock tree     setup -63.8 ps, TNS -10,902.5 ps; hold +6.0 ps SS, +4.2 ps FF       3,426.9 s
   global route   setup -41.5 ps, TNS -4,265.1 ps; hold +6.9 ps SS, +5.1 ps FF        1,524.2 s
   route          violations by pass 31,616, 7,793, 6,156, 284, 7, 2, 2, 2
   final          setup -76.1 ps, TNS -7,524.8 ps; hold -1.9 ps SS, -3.0 ps FF
   ECO route      violations by pass 32,723, 7,829, 6,559, ...
