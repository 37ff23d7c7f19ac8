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
   ECO            setup -26.0 ps, TNS -247.2 ps; hold -3.3 ps SS, -1.3 ps FF; violations by
                  pass 32,723, 7,829, 6,559, ... 2 (20 passes), the M6 short at u_link_tn  4,914.2 s

Fix stage
---------

The fix stage of 41e31a4 ran on that ECO database in 2,137 s at up to 25.1 GB. It moved the three
registers' clocks as the interrupted run of r37 had (464.9 to 416.7 ps, 452.0 to 424.9 ps and
462.3 to 432.8 ps at SS), kept 9 useful-skew groups, and its sizing-only setup repair took 56
endpoints from -30.6 ps to +5.0 ps by its own estimate (83 cells resized, 68 of them by Vt, 34 pin
swaps). Slew repair added 6 buffers and hold repair 47. The stage then rerouted 2,805 nets around
240 changed cells. By its own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO database
     - fix stage
   * - setup WNS, TNS at SS
     - -26.0 ps, -247.2 ps
     - -27.8 ps, -447.6 ps
   * - hold WNS at SS, FF
     - -3.3 ps, -1.3 ps
     - +8.8 ps, +1.6 ps
   * - router markers
     - 2 (M6 short)
     - 3 (the same M6 short, now also against the V6 band)

.. code-block:: text

   Startpoint: u_spine.u_alloc.g_output[1].u_output.shared_free[0]_reg   clock 466.0 ps
   Endpoint: u_spine.u_alloc.g_output[3].u_output.shared_free[1]_reg     clock 394.7 ps, CRPR 35.3 ps
    26 cells, 942.3 ps of data, setup 19.4 ps                            slack -27.8 ps

The early clocks took link_up, private_free[0] and skip_none[1] off the worst paths, and every
one of the ten worst now starts at output 1's ``shared_free[0]``, which is itself an endpoint of the
loop at -15 to -21 ps and cannot be clocked earlier. The repair's estimate of +5.0 ps did not
survive the reroute, which was not looked into further. With equal clocks at both ends the path
would keep 8.3 ps (942.3 ps of data, 19.4 ps of setup, 30 ps of uncertainty); it loses 36 ps to its
clocks, the launch at the late end of the spine's leaf delay chains and the capture early, with
the 5% derate on the parts of the two clock paths that are not shared. This is the third
well-founded attempt on the allocator's one-cycle loop, after r35 (its inputs bound to the
allocator's core, -22.6 ps by the flow after its ECO) and r37 (useful skew and upsizing in the ECO,
-26.05 ps at sign-off). What would close it is the allocator's RTL change in the README's freeze
section, or a spine clock tree whose allocator leaves branch late from one trunk.

The M6 short at (118.71, 379.58) is the ECO's, where a via from M7 sits on the first M7 track
64 nm inside u_link_tn's edge. The first fix run of r37 had cleared it; this run rerouted
``sp_xin_phit[976]`` into the V6 band that the stage now bars along the partitions' edges, and the
router ended its 20 passes at 3 markers. The picture is ``runs/images/r38_gardena_rtr_fix.png``.

Sign-off on the fix-stage database
----------------------------------

Two runs side by side, ``--only timing -j 4`` (``build/signoff_r38_t``) and ``--only routing,lvs
-j 3`` (``build/signoff_r38_r``, 1,117 s):

.. code-block:: text

   PASS  parasitics, corners
   FAIL  electrical   13 of 14 items passed: only its pending row, under which nothing failed
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.027776 ns, g_output[1].u_output.shared_free[0]_reg/QN to
                g_output[3].u_output.shared_free[1]_reg/D; 50 of 24392 endpoints miss, by 0.4476 ns in all
   OPEN  lvs          6 of 7 items passed: 1 short, VDD to sp_xin_phit[976]
   OPEN  routing      4 of 7 items passed: Cut_Short/V6 1, Short/M6 2 at (118.74, 379.60)

Sign-off's setup equals the flow's extraction, and every hold item passed in both modes.

Second fix run, with M7 barred along the partitions' east and west edges
------------------------------------------------------------------------

The short's net ran on M7 for 50 um along the first track inside u_link_tn's east edge, from the
partition's south edge at y = 329.3 um, and dropped to M6 at (118.736, 379.600) for its M4 pin at
y = 390.44 um. The V6 band barred the via but not the track, so the router kept the via in the band.
The fix stage now also bars M7 from 0.5 um inside each block's east and west edges up to the edge,
where M7 runs along the edge. The rest of the stage is unchanged, so the same 240 cells changed and
the same 2,805 nets were rerouted (1,724 s):

.. code-block:: text

   violations by pass   9,257, 571, 287, 19, 2, 2, 0
   setup at SS          -27.8 ps, TNS -448.1 ps (first fix run: -27.8 ps, -447.6 ps)
   hold                 +8.8 ps at SS, +1.6 ps at FF

The picture ``runs/images/r38_gardena_rtr_fix.png`` is of this database.

Sign-off on the second fix run's database, in three runs side by side (``--only routing,lvs -j 3``,
``--only slack,electrical,clocks -j 4`` and ``--only drc -j 2``):

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 354 s: only its pending row, under which nothing failed
   FAIL  routing      6 of 7 items passed, 831 s: only its pending row, under which nothing failed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        35 of 36 items passed: setup/func/SS -0.027776 ns, 50 of 24392 endpoints, 0.4481 ns in all

So the routing and lvs rows go. On the first fix run's database, clocks passed every item (11) and
constrained failed on one endpoint in each mode, the LOCK synchronizer's first stage, which now has
a pending row of its own.

``--only drc -j 10`` on the same database (``build/signoff_r38_d2``, 1,920 s; a first start at
``-j 2`` was stopped as too slow):

.. code-block:: text

   FAIL  drc          3 of 4 items passed: only its pending row, under which nothing failed

So the drc row goes too. The ``--only slack,electrical,clocks`` run then also passed clocks (10 of
10 items, 3,696 s) on this database. A whole sign-off run of the top on this database has not been made.
