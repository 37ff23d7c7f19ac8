Decoder hold for decoder packets only, partition rebuild and a new top layout
=============================================================================

The decoder mend of 5ce7f66 held every new head for the node output while more than 4 phits waited
in the decoder. A stream of configuration packets at the decoder's own rate keeps that backlog set
most of the time, so the node's own packets waited with them, and the node output moved 0.715 phit a
cycle at ``NUM_VC`` 2 and 0.557 at ``NUM_VC`` 6 in the bench run ``config_beside_node``. Commit
bb8fd79 holds only packets for the decoder. The partition presents a head that routes to the node
with the configuration flag set as port 9 (the spine routes its own node input the same way), and
the allocator maps port 9 to the node output and takes it out of the targets while the backlog is
set. The decoder's safety is unchanged, since exactly the packets that enter it are held, as before.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - RTL
     - ``NUM_VC``
     - to the decoder
     - to the node
     - in all
     - ``config_beside_node``
   * - 535c529
     - 2
     - 0.285
     - 0.429
     - 0.715
     - fails
   * - 535c529
     - 6
     - 0.279
     - 0.278
     - 0.557
     - fails
   * - bb8fd79
     - 2
     - 0.275
     - 0.725
     - 1.000
     - passes
   * - bb8fd79
     - 6
     - 0.285
     - 0.715
     - 1.000
     - passes

Phits a cycle at the node output over cycles 4,000 to 7,000 (bench, ``FIGURE`` lines). The partition
bench's ``route_write`` run now brings heads home by a COORD write with the flag set and clear and
expects ports 9 and 8; on a copy of ``rtr_link_route.sv`` that presents 8 for both it fails with 9
errors. Every run of the sign-off list, both partition runs and ``make defects`` (26 runs) pass on
bb8fd79.

Placement trials of the allocator's loop
----------------------------------------

Two placements of bb8fd79's top on r41's partition views, at 4 threads, judged the loop before the
new layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - trial
     - setup WNS (ps)
     - setup TNS (ps)
     - worst path
   * - committed flow (``alloc_x`` bound for inputs 0 and 1)
     - -7.8
     - -9.4
     - output 4's ``masked`` to input 2's ``last[0]``
   * - the loop's registers and cones (16,745 cells) bound to a box of 7,800 um2 at the spine's middle
     - -31.4
     - -783.8
     - output 6's ``masked`` to output 5's ``shared_free[1]``

Both placements have ideal clocks. The first reads 55 ps better than r41's -62.8 ps on abd2b11's
RTL, although the allocator's own RTL is the same apart from the port-9 decode at its capture
registers: the synthesized spine has 338 more cells (50,052 against 49,714, buffers and ties aside),
and the loop is mapped differently, as in r40's probe. On r41's ECO database the loop's path ran
three times about 90 um up and down the spine (output 0's ``link_up`` at y 260.6 um, its arbiter at
about 345 um, input 8 at about 254 um), with 130 ps of it in wire. The box was meant to shorten
those trips, but it pushed the credit arithmetic, which stays outside, away from the outputs'
``shared_free`` registers, and the decoder's logic out of the spine's middle, so the committed flow
was kept. The picture is the second trial's placement.

.. image:: images/r42_t2_alloc_box_place.png

A synthesis of the allocator alone (scratch scripts, not kept) put abd2b11's loop at 748 ps and
r39c's at 761 ps with ideal wires, while within the top they placed at -62.8 and -19.8 ps. Wire, not
logic depth, decides the loop at placement.

Partition
---------

The port-9 decode adds a register and a mux to each partition's route. The rebuild r42a at 8
threads (25,123 cells, setup +10.7 ps, hold +7.1 ps at FF by the flow, no router marker) failed
sign-off's electrical check alone (build/signoff_r42_link, 28 of 29 checks):

::

  fail slew/func/SS: 12 pins over; worst u_align.g_entry[11].u_gate.u_icg_clone14/SE 0.3347 ns (at most 0.32)

The pins are the scan-enable inputs of the copies that the tree builder made of the alignment
buffer's clock gates. Global route repairs slew 10% below the limit and left no violation, so
detailed routing added about 16% on these nets. The partition now repairs slew 20% below the limit
at global route (``flow/rtr_link/grt.tcl``), and r42b was rebuilt from global route.

r42b reads the same at the flow's final stage (setup +10.7 ps, hold +7.5 ps at FF, no router marker,
no slew violation in its own report) and signs off (build/signoff_r42b_link, SIGNOFF PASS rtr_link,
29 checks):

::

  setup_slack_ns=0.012842 hold_slack_ns=0.007534 power_mw=36.537 cell_area_um2=4719.8
  clock_skew_ns=0.0215 clock_slew_ps=48.8 synth_cells=25123

The worst slew at SS is now 272.4 ps, against 320 ps.

A first placement of the top on r42a's views was stopped when they were found wanting. The stamp of
the placement stage did not name the partitions' views, so a new view that left the floorplan
database unchanged would have skipped placement; the Makefile now names them.

Top layout
----------

The top reuses the first trial's synthesis of bb8fd79, whose inputs are unchanged (54,122 cells,
50,052 without buffers and ties), and was placed at 10 threads on r42b's views:

::

  placement   setup -49.2 ps, TNS -996.7 ps (ideal clocks); 61,499 cells, 73.5%, SLVT 14.2%
  worst path  u_spine.cfg_vc[2]_reg to u_spine.u_cfg.u_rx.entry_good[7]_reg

The worst paths are now in the configuration receiver, from the channel of the diverted phit
through the CRC comparison to each entry's good flag; the allocator's loop is not among the ten
worst. The first trial placed the same netlist at -7.8 ps on r41's views and 4 threads, with the
receiver's entry_good paths at -0.6 ps, so the placement moves these paths by 40 ps or more between
runs.
The run went on after this record was first written, through its final stage and into the ECO
stage, and stopped there when the machine that held it was replaced; its databases and logs went
with it. The figures below were read from the stage logs before then:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 36

   * - stage
     - time (s)
     - setup WNS / TNS at SS (ps)
     - hold at SS / FF (ps)
     - worst path and notes
   * - clock tree
     - 3,158
     - -74.1 / -12,719.4
     - +3.7 / +4.1
     - ``u_spine.cfg_vc[2]_reg`` to ``u_cfg.u_rx.entry_good[7]``, launch clock 435.3 ps, capture
       379.2 ps; 7 and 2 leaves split at 56 ps, 1,047 delay buffers
   * - global route
     - 1,487
     - -49.3 / -6,729.0 (-124.6 before repair)
     - +9.3 / +5.4
     - no overflow; the allocator's loop and ``u_node.out_expect_head[0]`` into the receiver's
       ``entry_good`` (about -46)
   * - detailed route
     - 4,310
     - n/a
     - n/a
     - 6 router markers at the end, 23.7 GB peak
   * - final
     - 176
     - -71.0 / -9,595.9
     - +6.5 / -12.3
     - ``u_alloc.g_output[8].xbar_vc[0]`` to ``u_xbar_node.payload_inverted[71]``; then partition
       outputs into the crossbar rows (-51 to -59) and the allocator's ``skip_none`` into
       ``shared_free``

r41's final stage read -89.7 ps and TNS -17,786.5 ps on abd2b11's RTL. The run is rebuilt as r43
(``runs/r43_rebuild.rst``).

Not run or not checked
----------------------

- r42c's ECO, fix and swap stages, and every layout check of the top on bb8fd79's RTL.
- The fix stage's two changes (a6519db, 5b3553e): neither has run on the top.
- The mutant draw with ``config_beside_node`` in the sign-off list: the design check allows at most
  12 runs, so it stays a defect run. Mutant 17 (every head held on a backlog) survives sign-off's
  draw, and ``config_beside_node`` fails on a copy of the RTL with that mutation (0.715 phit a
  cycle).
