Rebuild of both levels on a new machine, with the fix stage's mends
===================================================================

Run r42c stopped in its ECO stage when the machine that held it was replaced, and its databases
went with it. Run r43 (r43a the partition, r43b the top) rebuilds both levels from the committed files of 36f5314 (the RTL of
bb8fd79) on the new machine, at the thread counts of the records: 8 for the partition and 10 for
the top (``make abstract``, ``make build/rtr_link/8_final.gds`` and ``make eco LEVEL=gardena_rtr``).
Its stages after the final one are the first on the top to run the fix stage's three mends:
5b3553e (extraction of a copy in a session of its own), a6519db (hold repair after the second
round) and 36f5314 (clock leaves split at 64 ps at SS).

The new machine has the same 15 cores and 47 GB, but the top's stages take a third to a half
longer: the clock tree took 4,191 s against r42c's 3,158 s, and global route 2,302 s against 1,487 s,
each with the same result.

Partition
---------

The partition repeats r42b exactly: synthesis 25,123 cells, setup +10.7 ps and hold +7.5 ps at
the final stage, the same views, in 55 minutes. Sign-off (build/signoff_r43_link, -j 4, 2,528 s):

::

  SIGNOFF PASS rtr_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  setup_slack_ns=0.012842 hold_slack_ns=0.007534 power_mw=36.537 cell_area_um2=4719.8
  synth_cells=25123 bench_payload_gbps=1152

Top
---

Synthesis gives 54,122 cells, 50,052 without buffers and ties, as in r42c. Placement and the tree
repeat r42c's figures exactly, which confirms the figures that r42's record gives for r42c's
later stages as far as this run repeats them:

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 16 36

   * - stage
     - time (s)
     - setup WNS / TNS at SS (ps)
     - hold at SS / FF (ps)
     - notes
   * - placement
     - 2,569
     - -49.2 / -996.7 (ideal clocks)
     - n/a
     - 61,499 cells, 73.5%
   * - clock tree
     - 4,191
     - -74.1 / -12,719.4
     - +3.7 / +4.1
     - as r42c
   * - global route
     - 2,302
     - -49.3 / -6,729.0 (-124.6 before repair)
     - +9.3 / +5.4
     - no overflow; as r42c. Worst: the allocator's loop, output 1's ``shared_free[0]`` to input
       2's ``last[1]``
   * - detailed route
     - 6,327
     - n/a
     - n/a
     - 6 router markers after the last pass (31,901 after the first), 24.0 GB peak; as r42c
   * - final
     - 172
     - -71.0 / -9,595.9
     - +6.5 / -12.3 (TNS -12.5)
     - as r42c; the worst path is below

The worst path at the final stage runs from output 8's crossbar channel register
``u_alloc.g_output[8].xbar_vc[0]`` through the node row's closed-channel test and source select
into ``u_xbar_node.payload_inverted[71]``. Its drivers are small for their wire: an AND2x2 with
27.6 fF switches in 106.6 ps at a slew of 170.2 ps, and the last AOI21x1 with 10.8 fF at 188.6 ps,
and the capture clock arrives 57.4 ps before the launch clock (20.8 ps of it returned by
pessimism removal). Next come the partitions' outputs into the crossbar rows (-58.7 ps from
``u_link_yp`` into row 0, -51 to -53 ps from ``u_link_xp``) and input 0's ``skip_none[0]`` into
output 8's ``shared_free`` (-49.0 ps). The ECO stage, which repairs setup on the extracted
parasitics with the clocks of early capture registers delayed first, started at once.

The picture is the final database (``flow/image.py``): the eight partitions and the PLL, the
filled core of the spine between them.

.. image:: images/r43_gardena_rtr_final.png

Sign-off on the final database
------------------------------

Sign-off judged the final database, ahead of the ECO, beside the ECO stage (``-D stage=8_final``;
build/so_r43_final_s with ``--only slack -j 2`` and build/so_r43_final_er with ``--only
electrical,routing -j 3``, on ``make build/gardena_rtr/8_final.gds``). These are readings of a stage that the ECO and fix stages go on to
repair, not of the layout to be signed off:

::

  OPEN  slack        31 of 36 items passed, 764 s
        fail setup/func/SS: -0.07104 ns, u_spine.u_alloc.g_output[8].u_output.xbar_vc[0]_reg/QN to
             u_spine.u_xbar_node.payload_inverted[71]_reg/D; 626 of 31147 endpoints miss, by 9.596 ns in all
        fail hold/func/FF:   -0.009515 ns, scan_in[32] to u_spine.u_node.pin_phit[44]_reg/SI; 2 endpoints
        fail hold/shift/SS:  -0.002416 ns, the same path; 1 endpoint
        fail hold/shift/TT:  -0.0159 ns, the same path; 1 endpoint
        fail hold/shift/FF:  -0.024058 ns, the same path; 2 endpoints
  FAIL  electrical   11 of 13 items passed, 664 s
        fail slew/func/SS: 236 pins over; worst u_spine.g_row[3].u_xbar_row.payload_inverted[246]_reg/SI
             0.4338 ns (at most 0.32); the same in shift mode

  OPEN  routing      4 of 6 items passed, 2387 s
        fail rules/Short/M6: 6 markers, VDD and net26628 at 118.755 396.944 um, VSS and sp_phit[156]
             at 118.722 92.048 um and 96.336 um, and 3 more
        fail shorts: 2 shorts, VSS to sp_phit[156] on V6 at 118.672 92.048 um, VDD to net26628 on V6 at
             118.736 396.944 um

Setup equals the flow's own figure. The routing markers are the router's 6, at three places on M6 at x
118.7 um, the east edges of ``u_link_xn`` and ``u_link_tn``: each place is a short to a supply and
to the partition's obstruction, from a via down from M7 just inside the edge, where the fix stage
bars vias from M7 to M6; the
routed database has none of the Min_Area and Corner_Spacing markers that r41's fix stage brought
by extracting before it wrote. The hold misses are all from the scan input ``scan_in[32]``,
which the ECO stage's port allowance (20 ps at both corners) is there to cover, and the slew misses
are those that the ECO stage's first repair takes on, on the routed wire.

Flat timing of the final database across both levels (``make -k flat-timing
TOP_RUN=build/so_r43_final_er LINK_RUN=build/signoff_r43_link THREADS=4``):

::

  FAIL    setup        SS func: worst -67.4 ps through a partition pin, 315 of 6298 endpoints negative
  FAIL    skew         SS: 124.5 ps, latest late arrival less earliest early one (at most 100.0 ps)
                       earliest 356.9 ps at u_spine.u_alloc.g_output[4].u_output.credit_history[199]_reg/CLK,
                       latest 481.4 ps at u_spine.u_node.u_pool.entry_port[78]_reg/CLK
  PASS    skew         FF: 93.0 ps
  PASS    forwarded    SS: worst 25.4 ps at clk_out_yn; FF: worst 17.3 ps at clk_out_node
  PASS    hold         SS func and shift, through the partitions' pins (worst 9.0 ps)
  FAIL    hold         FF func and shift: worst -4.0 ps through a partition pin, 4 of 6298 endpoints;
                       over the router -4.0 ps (func) and -17.3 ps (shift)

Skew across both levels, from the PLL's output, is 124.5 ps at SS against 209.6 ps on r39c and
166.7 ps as the figure stated, with the spine's leaves balanced to the partitions' registers since
r40; both ends of it now lie in the spine. This is the final database ahead of the ECO, whose hold
repair is to take the FF misses.

ECO stage
---------

The ECO stage stopped with an error after 2,083 s, in its hold repair:

::

  eco: upsizing, pass 4: 30 drivers over 288 ps and 0 clock drivers over 70 ps at SS
     final |       0 |     588 |        0 |      4 |    52 |    +0.0% |   -5.854 |      -65.8 |      -11.3 |      4 | u_spine.u_alloc.g_output\[8\].u_output.shared_free\[0\]_reg/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 114 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -22.229 | -517.990 | u_spine.g_row[2].u_xbar_row.payload_inverted[249]_reg/SI
  [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_hold_87221718/Y'.

Setup repair had ended at -5.9 ps on 4 endpoints by its own estimate, which counts the wire of the
nets that it changed by wire load models (EST-0027), so it is no sign-off figure. Hold repair
then found 114 endpoints, the worst a scan hop at -22.2 ps, and stopped at its first buffer: it
was to buffer the loads of ``scan_hold_87221718`` and passed none. r41's ECO stage ran the same script
to its end on abd2b11's netlist on the machine before; whether this netlist or the tool on this
machine makes the difference was not found, and no ECO database exists.

``scan_hold_87221718`` is the BUFx2 at the port ``scan_in[32]``, and its only load is the shift-hold
delay cell ``shift_hold_310726587`` (HB1xp67, which the ECO stage bars from its own use) ahead of
``u_spine.u_node.pin_phit[44]_reg/SI``. A scratch session on the final database (scripts outside the
repository) with the ECO stage's set-up and only its hold repair, ``repair_timing -hold -hold_margin
4 -allow_setup_violations``, did not fail: 2 endpoints at up to -12.3 ps at FF, mended with 20
buffers to +4.1 ps. The failure therefore needs the repairs that run ahead of it in the stage
(slew, upsizing and setup, which left 114 hold endpoints), and was not traced further.

Top function checks
-------------------

``signoff run signoff/gardena_rtr.toml --only lock,size,design,bench,coverage,mutants --out
build/so_r43_fn -j 4`` on the synthesized netlist, beside the tree and global route:

::

  PASS  lock, size (54,122 cells, 50,052 without buffers and ties), design, bench (16 of 16),
        coverage, mutants
  figures: bench_payload_gbps=1152 bench_cycles=3930 synth_cells=54122

The mutants that survive are those that the README lists (5, 16, 17, 20 and 93 in this draw).

Where the rows of the clock tree and global route name r42c, the two runs agree to the printed
digit; the clock tree's leaf figures (935 leaf drivers, mean arrivals 428.5 to 471.1 ps, 1,047 delay
buffers, leaves held to 56 ps at SS) are r42c's too. The global route's worst paths are the
allocator's loop (-49.3 and -48.7 ps), the configuration receiver's CRC check from
``u_node.out_expect_head[0]`` to each ``entry_good`` (-45 to -47 ps: a fan-out of about 60 through
four buffers, eight XOR levels of the CRC and a three-level OR compare whose result drives 19
loads, captured 65 ps before launch, 36 ps of it returned by pessimism removal) and input 0's ``skip_none[0]`` to output 8's
``shared_free[0]`` (-44.1 ps).

Not run or not checked
----------------------

- The ECO stage stopped in its hold repair (above); the fix and swap stages and every layout
  check of the top's ``11_swap`` database have not run. Of sign-off, only slack, electrical and
  routing ran, on the final database.
