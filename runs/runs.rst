Run table
=========

Each row is one run of the flow, or of a copy of its scripts with the settings that the record
names. Setup times are at the SS corner, with ideal clocks up to placement and propagated clocks from
the clock tree on; hold is at the worse of SS and FF once the tree exists, and with ideal clocks it is
not a real figure and is shown only as the tools printed it. Overflow and DRC counts are n/a before
routing. The record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01a
     - rtr_link, NUM_VC 4
     - placement
     - -872.5
     - -402,113
     - -12.0 (ideal)
     - n/a
     - n/a
     - 4,144.6
     - r01_rtr_link_crc_chains
   * - r01b
     - rtr_link, NUM_VC 4
     - placement
     - -22.2
     - -107.8
     - -12.0 (ideal)
     - n/a
     - n/a
     - 4,072.1
     - r01_rtr_link_crc_chains
   * - r02
     - rtr_link, NUM_VC 2, 3, 4
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,606.6 at NUM_VC 2
     - r02_num_vc
   * - r03 base2
     - rtr_link, NUM_VC 2, scan margin
     - placement
     - -25.2
     - -2,334
     - not read
     - n/a
     - n/a
     - not read
     - r03_rtr_link_timing
   * - r03 r7
     - rtr_link, NUM_VC 2, scan margin
     - placement
     - -15.9
     - -27.0
     - -12.0 (ideal)
     - n/a
     - n/a
     - 3,831.4
     - r03_rtr_link_timing
   * - r04 v5
     - spine strip, NUM_VC 2
     - placement
     - -1,110.1
     - -1,449,998
     - not read
     - n/a
     - n/a
     - not read
     - r04_spine_allocator
   * - r04 n5
     - spine strip, NUM_VC 2
     - placement
     - -473
     - -660,000
     - not read
     - n/a
     - n/a
     - not read
     - r04_spine_allocator
   * - r05
     - rtr_link, NUM_VC 2
     - placement
     - +11.9
     - 0.0
     - -12.0 (ideal)
     - n/a
     - n/a
     - 3,782.4
     - r05_rtr_link_place
   * - r06 c
     - gardena_rtr, NUM_VC 2
     - placement
     - -1,985.3
     - -1,664,858
     - +17.9 (ideal)
     - n/a
     - n/a
     - 8,924.7
     - r06_gardena_rtr_place
   * - r06 e2
     - gardena_rtr, NUM_VC 2
     - placement
     - -381.3
     - -184,182
     - +23.1 (ideal)
     - n/a
     - n/a
     - 7,949.6
     - r06_gardena_rtr_place
   * - r07 i
     - gardena_rtr, NUM_VC 2, mapped for 700 ps
     - placement
     - -49.0
     - -1,889
     - not read
     - n/a
     - n/a
     - not read
     - r07_spine_timing
   * - r08 c
     - rtr_link, scan, hold margin 15 ps
     - clock tree
     - -20.2
     - not read
     - -34.4 (5,803 hold buffers, repair limit)
     - n/a
     - n/a
     - not read
     - r08_rtr_link_clock_tree
   * - r08 d
     - rtr_link, scan, SRAM clocks on the register tree, hold margin 6 ps
     - global route
     - -9.6
     - -10.4
     - +2.3
     - 0
     - n/a
     - not read
     - r08_rtr_link_clock_tree
   * - r09
     - rtr_link, scan, to GDS at 843056b
     - sign-off
     - -23.8 (sign-off, outputs); -2.8 (flow)
     - -47.5 (sign-off)
     - -3.4 at FF (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 5,041.0
     - r09_rtr_link_route
   * - r10 b
     - gardena_rtr, node route, pool read and counters changed
     - placement (stage's own report)
     - +5.6
     - 0
     - +39.8 (ideal)
     - n/a
     - n/a
     - not read
     - r10_spine_node_timing
   * - r11
     - gardena_rtr at 89d459d, interim partition views
     - global route, no repair; detailed route stopped (DRT-0073)
     - -1,080.6
     - -836,349
     - -437.2 at SS, -254.9 at FF
     - 0
     - n/a
     - not read
     - r11_gardena_rtr_route_attempt
   * - r12
     - gardena_rtr at 89d459d (r11's database, fresh session); PLL trial design
     - placement read again; PLL pin access trials
     - -1,036.5
     - n/a
     - n/a
     - n/a
     - DRT-0073 on r11's PLL view, 0 on the new one
     - n/a
     - r12_placement_timing_and_pll_pins
   * - r13
     - rtr_link at f2e66b9
     - sign-off (25 passed, slack and electrical failed)
     - +2.8
     - 0
     - -2.8 at FF
     - 0
     - 0
     - 4,985.5
     - r13_rtr_link_rebuild
   * - r14
     - rtr_link, ECO on r09's final database
     - ECO routed, extracted
     - +2.3
     - 0
     - +2.7 at FF
     - n/a
     - 0
     - not read
     - r14_rtr_link_eco
   * - r15
     - rtr_link at 26bd95c
     - sign-off (26 passed, electrical and a stale record row failed)
     - +1.6
     - 0
     - +3.1 at FF
     - 0
     - 0
     - 5,171.3
     - r15_rtr_link_hold_margin
   * - r16
     - gardena_rtr at f0a9350, partition views of r13
     - clock tree; global route stopped after 60 minutes
     - -212.7
     - -38,146
     - +3.5 at FF
     - not reached
     - n/a
     - not read
     - r16_gardena_rtr_timed
   * - r17
     - gardena_rtr at a2815ce, partition views of r13
     - clock tree; global route not finished
     - -167.6
     - -43,334
     - -0.0 at FF
     - not reached
     - n/a
     - not read
     - r17_gardena_rtr_node_guide
   * - r18
     - rtr_link at 9149a5f
     - sign-off stopped after structure failed (two drivers on sp_link_up)
     - +1.0
     - 0
     - +1.3 at FF
     - 0
     - 0
     - not read
     - r18_rtr_link_port_buffer
   * - r19
     - rtr_link at f57a0ba
     - sign-off: SIGNOFF PASS
     - +1.3
     - 0
     - +0.7 at FF
     - 0
     - 0
     - 5,171.3
     - r19_rtr_link_signoff
   * - r20
     - gardena_rtr at 4af92d5, interim partition views from r21's clock-tree database
     - clock tree without repair; global route stopped after 60 minutes (a 3-pass probe left 10 overflows)
     - -0.5 placed (ideal clocks); -69.7 after the tree
     - -0.5 placed; -6,490 after the tree
     - -76.5 at SS, -56.9 at FF, before repair
     - 10 (probe, 3 passes)
     - n/a
     - 8,828.5 placed, taps included
     - r20_gardena_rtr_one_root
   * - r21
     - rtr_link at 21c177e (the sources of r19)
     - sign-off: SIGNOFF PASS
     - +1.3
     - 0
     - +0.7 at FF
     - 0
     - 0
     - 5,171.3
     - r21_rtr_link_rebuild
   * - r22
     - gardena_rtr at e81ec56, partition views of r21
     - clock tree, stopped in hold repair (floorplan changed)
     - -13.7 placed (ideal clocks); -66.2 after the tree
     - -13.7 placed
     - not read
     - not reached
     - n/a
     - 8,842.7 placed, taps included
     - r22_gardena_rtr_final_views
   * - r23
     - gardena_rtr at 062b74f, partition views of r21
     - global route (repair running)
     - -7.1 placed (ideal clocks); -59.1 after the tree; -148.7 at global route before repair
     - -12.9 placed; -4,964 after the tree; -31,001 at global route before repair
     - +2.3 at FF after the tree; -9.3 at FF at global route before repair
     - none left (the stage stops on overflow)
     - n/a
     - 8,824.4 placed, taps included
     - r23_gardena_rtr_mirrored
   * - r24
     - gardena_rtr at 4883b70 to 35975f3, r23's clock tree
     - global route, stopped in setup repair four times
     - -148.7 at global route before repair
     - -31,001 at global route before repair
     - -22.7 at SS, -9.3 at FF, before repair
     - none left
     - n/a
     - n/a
     - r24_gardena_rtr_grt_repair
   * - r25
     - gardena_rtr at 6ba7282 (CRC-failure count registered), partition views of r21
     - global route; its detailed route ended with the session, unfinished (no database)
     - -17.1 placed (ideal clocks); -57.4 after the tree; -92.9 at global route before repair, -51.5 after
     - -45.7 placed; -3,826 after the tree; -12,787 at global route before repair, -1,026 after
     - +2.5 at FF after the tree; -2.0 at FF, -1.0 at SS after global route
     - none left
     - n/a
     - 8,675.4 placed, taps included
     - r25_gardena_rtr_crc_count
   * - r26
     - rtr_link at 6ba7282 (layout of r21), sign-off only
     - sign-off: SIGNOFF PASS, 28 checks
     - +7.9
     - 0
     - +0.7 at FF
     - none left
     - 0
     - 5,171.3 (sign-off's cell area)
     - r26_gardena_rtr_route
   * - r26
     - gardena_rtr at 6ba7282, from r25's global route
     - detailed route capped at 12 passes; final database, GDS; full sign-off run
     - -67.7 (flow's extraction and sign-off)
     - -4,002 (flow); -4,073 (sign-off)
     - -12.5 at FF (flow); -6.3 at FF in func, -640 at SS in shift (sign-off)
     - none left
     - 18 router violations, all on clock nets
     - 96,526 design area, 73% of the core with partitions and PLL
     - r26_gardena_rtr_route
   * - r27
     - gardena_rtr at 6ba7282, ECO stage on r26's final database
     - ECO (slew, useful skew, setup and hold repair, route); layout and timing sign-off checks
     - -38.9 (flow's extraction and sign-off)
     - -225.7 (flow and sign-off)
     - +1.4 at FF (flow); func passes, -647 at SS in shift (sign-off)
     - none left
     - 3 router violations, at the PLL's BYPCLK pin
     - 61,499 cells at the top
     - r27_gardena_rtr_eco
   * - r27
     - rtr_link at b8fbfab (layout of r21), sign-off only
     - sign-off: SIGNOFF PASS, 28 checks
     - +7.9
     - 0
     - +0.7 at FF
     - none left
     - 0
     - 5,171.3 (sign-off's cell area)
     - r27_gardena_rtr_eco
   * - r28
     - rtr_link at b8fbfab, clock tree on leaf drivers (four passes)
     - final database, GDS and views; full sign-off: SIGNOFF PASS, 28 checks
     - +1.0 (sign-off)
     - 0
     - +7.1 at FF (sign-off)
     - none at global route
     - 0
     - 4,652.4 (sign-off's cell area), 57.1% routed
     - r28_rtr_link_leaf_tree
   * - r29
     - gardena_rtr trial at b8fbfab, partition views from r28's first global route
     - placement and clock tree; four power grids in make ir-check
     - -157.5 after the tree, before setup repair (estimate)
     - -51,710 (estimate)
     - +1.6 at SS in shift after its repair (estimate)
     - n/a
     - n/a
     - 96,026 design area (estimate)
     - r29_gardena_rtr_grid_and_tree_trial
   * - r30
     - gardena_rtr at b8fbfab on r28's views (two passes of the tree)
     - placement, clock tree and shift-mode hold; global route of pass 1 (stopped), pass 2 running
     - -65.9 after the tree, before setup repair; -166.4 at global route of pass 1, before repair
     - -6,389 after the tree; -20,962 at global route of pass 1
     - +3.2 at FF after the tree; shift -11.6 at FF after pass 2's shift step
     - none (pass 1)
     - n/a
     - 72.3% placed with partitions and PLL
     - r30_gardena_rtr_rebuild
   * - r31
     - gardena_rtr at b8fbfab on r28's views (tree in three variants, shift step twice reworked)
     - clock tree, shift-mode hold and global route with repair
     - -68.9 after the tree, before setup repair; -143.1 at global route before repair, -88.9 after
     - -7,620 after the tree; -28,754 at global route before repair, -9,488 after
     - +5.7 at FF after global route; shift +6.0 at FF and +7.5 at SS after its step
     - none
     - n/a
     - 96,660 design area with partitions and PLL, 73% (global route)
     - r31_gardena_rtr_spine_balance
   * - r32
     - gardena_rtr at b8fbfab on r28's views, placement with a fanout cap of 24
     - placement, clock tree, shift-mode hold and global route with repair
     - -12.5 placed (ideal clocks); -66.1 after the tree, before setup repair; -96.0 at global route before repair, -59.7 after
     - -14.3 placed; -9,763 after the tree; -27,939 at global route before repair, -5,701 after
     - +4.7 at FF after global route; shift +6.0 at FF and +6.7 at SS after its step
     - none
     - n/a
     - 8,636.5 cells and taps placed, 72.1% with partitions and PLL
     - r32_gardena_rtr_fanout_cap
   * - r33
     - gardena_rtr, r32's build routed in detail (8 passes) and its final database
     - detailed route and final; the ECO stage stopped with a script error
     - -100.6 extracted at SS (allocator's loop); ECO estimate -40.5 before it stopped
     - -21,390 extracted; ECO estimate -80.7 at the endpoints
     - -4.4 at FF, +2.6 at SS (extracted, before hold repair)
     - none
     - 4 router markers (2 at the PLL's BYPCLK, 2 at u_link_yn's east edge)
     - 96,435 design area, 73%
     - r33_gardena_rtr_routed
   * - r34
     - gardena_rtr at a341d34 (PLL pin tracks kept free of M5 straps), rebuilt from the grid
     - detailed route, final, lvs on the final database, ECO stage
     - -99.6 extracted at SS on the final database; -75.8 after the ECO
     - -21,836 on the final database; -443.5 after the ECO
     - +1.5 at FF, +8.4 at SS after the ECO (-5.4 at FF before it)
     - none
     - 0 router markers, after the ECO too; lvs passes on the final database; drc not finished. Sign-off on the ECO database (drc, function and logic left out): routing, power (318.4 mW), ir (VDD 1.00%, VSS 0.86%), lvs pass; drc passes (273 of 1,364 windows); slack -75.8 ps, 15 slew pins, port skew and 3 clock-slew pins open
     - 96,435 design area, 73%
     - r34_gardena_rtr_grid_pin_tracks
   * - r35
     - gardena_rtr at 04df0c6 (allocator inputs 0 and 1 bound to its core in global placement), rebuilt from the floorplan
     - placement trials, placement, clock tree, shift-mode hold, global route, detailed route, final; ECO stage (DRT-1231 in three attempts, routed in the fourth)
     - -17.1 placed (ideal clocks); -52.4 after the tree; -52.8 at global route; -79.9 extracted on the final database; -22.6 after the ECO
     - -68.8 placed; -13,237 after the tree; -7,726 at global route; -9,895 extracted; -409.2 after the ECO
     - +5.5 at FF after global route; -5.4 at FF on the final database; +0.0 at FF and +4.9 at SS after the ECO
     - none
     - 0 router markers on the final database and after the ECO; sign-off not run
     - 8,613.6 cells and taps placed, 72.1% with partitions and PLL
     - r35_gardena_rtr_alloc_bound
   * - r36
     - rtr_link at 83a289f (mends of 5c50e4d), rebuilt from synthesis; second attempt with the frozen outline (89e498a)
     - first attempt: final and sign-off (goals failed, die 10,894 um2); second: final, views, sign-off
     - +11.0 by the flow's final report; +10.0 at sign-off
     - 0
     - +8.6 at FF by the flow; +8.4 at sign-off
     - none
     - 0 router markers; SIGNOFF PASS
     - 4,721.2 cells, 57.8% of the core
     - r36_rtr_link_mended
   * - r37
     - gardena_rtr at 83a289f on r36's views, rebuilt from synthesis at 10 threads
     - placement, clock tree, shift-mode hold, global route, detailed route, final; ECO stage (third attempt, every net routed afresh); fix stage; sign-off in split runs on the first fix-stage database
     - -30.0 placed (ideal clocks); -63.8 after the tree; -41.5 at global route; -76.1 extracted on the final database; -26.0 after the ECO; -26.05 at sign-off on the fix-stage database
     - -296.0 placed; -10,902 after the tree; -4,265 at global route; -7,525 extracted; -250.7 after the fix stage (sign-off -251)
     - +3.1 at FF after the fix stage; every hold item passed at sign-off, in both modes
     - none
     - 0 router markers after the fix stage; at sign-off every item of routing, lvs, electrical and ir passed, and every check that ran but slack; drc not run
     - 8,883.9 cells and taps placed, 72.3% with partitions and PLL
     - r37_gardena_rtr_mended
   * - r38a
     - rtr_link at 83a289f, rebuilt from the committed flow at 8 threads
     - final database, views, sign-off
     - +10.0 at sign-off (r36's figures)
     - 0
     - +8.4 at sign-off
     - none
     - 0 router markers; SIGNOFF PASS
     - 4,721.2 cells, 57.8% of the core
     - r38_rebuild
   * - r38b
     - gardena_rtr at 83a289f on r38a's views, rebuilt from synthesis at 10 threads
     - every stage through the ECO and fix stages (two fix runs); sign-off in split runs on the fix-stage database
     - r37's figures through the ECO (-26.0); -27.8 after the fix stage, by the flow and at sign-off
     - -247.2 after the ECO; -447.6 after the fix stage
     - +1.6 at FF, +8.8 at SS after the fix stage
     - none
     - 3 router markers after the first fix run (one M6 short at u_link_tn's edge), 0 after the second; sign-off's routing and lvs pass
     - 8,883.9 cells and taps placed, 72.3% with partitions and PLL
     - r38_rebuild
   * - r39
     - rtr_link at 73d9053 (r38a's database; the two-window credit rule leaves its netlist unchanged)
     - sign-off on the new testbench
     - +10.0 at sign-off
     - 0
     - +8.4 at sign-off
     - none
     - SIGNOFF PASS, 29 checks
     - 4,721.2 cells, 57.8% of the core
     - r39_credit_window
   * - r39a
     - gardena_rtr at 8fa0859 on r38a's views, from synthesis at 10 threads
     - placement, clock tree, shift-mode hold, global route; stopped in detailed route
     - -1.7 placed (ideal clocks); -43.5 after the tree; -92.0 at global route, in the credit rule's comparison
     - -13.4 placed; -7,897.5 after the tree; -3,158.8 at global route
     - -4.7 at FF at global route
     - none
     - n/a
     - 74.2% with partitions and PLL, 68,971 cells placed
     - r39_credit_window
   * - r39b
     - gardena_rtr at 778f35a on r38a's views, from synthesis at 10 threads
     - placement; stopped in the clock tree
     - -14.4 placed (ideal clocks), in the credit's pool comparison
     - -49.0 placed
     - n/a
     - none
     - n/a
     - 74.2% with partitions and PLL, 70,034 cells placed
     - r39_credit_window
   * - r39c
     - gardena_rtr at 9348d17 on r38a's views, from synthesis at 10 threads
     - GDS through the ECO, a second fix run (the first stopped with DRT-1231) and threshold swaps (``11_swap``); split sign-off runs
     - -19.8 placed (ideal clocks); -65.1 after the tree; -48.1 at global route; -86.7 final; -37.5 after the ECO; -20.6 after the fix stage and at sign-off, in the allocator's loop
     - -39.0 placed; -11,544.5 after the tree; -5,681.8 at global route; -1,562.1 after the ECO; -203.4 at sign-off
     - +5.2 at FF at global route; -0.2 after the ECO; +0.9 at FF by the flow after the fix stage; every hold item passed at sign-off
     - none
     - 2 after detailed route and after the ECO; 0 after the fix stage
     - 74.2% with partitions and PLL, 69,478 cells placed; 75% after routing
     - r39_credit_window
   * - r40a
     - rtr_link at abd2b11, rebuilt from the committed flow at 8 threads (every spine change leaves its netlist unchanged)
     - final database, views, GDS, sign-off
     - +11.0 by the flow; +10.0 at sign-off
     - 0
     - +8.6 at FF by the flow; +8.4 at sign-off
     - none
     - 0 router markers; SIGNOFF PASS (build/signoff_r40_link)
     - 4,721.2 cells, 57.8% of the core
     - r40_decoder_and_area
   * - r40b
     - gardena_rtr at abd2b11 on r40a's views, from synthesis at 10 threads, tree stage of 03364f0
     - placement, clock tree, shift-mode hold, global route; stopped at the start of detailed route
     - -62.8 placed (ideal clocks); -102.8 after the tree; -63.5 at global route, in the allocator's loop
     - -1,524.7 placed; -20,830.4 after the tree; -10,321.1 at global route
     - -13.6 at FF after the tree; +5.1 at FF at global route
     - none
     - n/a
     - 73.5% with partitions and PLL, 61,149 cells placed
     - r40_decoder_and_area
   * - r41a
     - rtr_link at abd2b11, rebuilt from the committed flow at 8 threads on a new machine
     - final database, views, GDS, sign-off with the bench of 865d244
     - +10.0 at sign-off
     - 0
     - +8.4 at sign-off
     - none
     - 0 router markers; SIGNOFF PASS (build/signoff_r41_link)
     - 4,721.2 cells, 57.8% of the core
     - r41_signoff_faults
   * - r41b
     - gardena_rtr at abd2b11 on r41a's views, from synthesis at 10 threads, with the pin strip in the grid and the fix stage of 4ca8c0e
     - placement, clock tree, global route, detailed route, final, ECO, and in a later session the fix and swap stages (11_swap), judged in split sign-off runs
     - -62.8 placed (ideal clocks); -102.8 after the tree; -63.4 at global route; -89.7 after detailed route (extracted); -82.0 after the ECO; -74.4 at sign-off on 11_swap, in the allocator's loop
     - -1,524.7 placed; -20,830.4 after the tree; -12,499.9 at global route; -17,786.5 after detailed route; -3,266.7 after the ECO; -1,392 at sign-off on 11_swap
     - +1.7 at FF at global route; -2.1 at FF after detailed route (TNS -5.9); -0.5 at FF after the ECO; -13.5 at FF at sign-off on 11_swap, one scan hop
     - none
     - 0 after detailed route and after the ECO; on 8_final, signoff routing no rule marker and drc no M4.S.1 marker (build/signoff_r41_final, build/signoff_r41_final_drc); on 11_swap no M4 marker, but the fix stage's database lost the router's patches: 28,330 Min_Area markers on M2 and thousands more on M2 to M7 (build/so_r41_swap)
     - 74% after detailed route, 61,149 cells placed
     - r41_signoff_faults
   * - r42 trials
     - gardena_rtr at bb8fd79 on r41a's views, placement at 4 threads: t1 with the committed flow, t2 with the allocator loop's registers and cones bound to a 7,800 um2 box
     - placement
     - t1 -7.8, t2 -31.4 (ideal clocks)
     - t1 -9.4, t2 -783.8
     - n/a
     - n/a
     - n/a
     - 61,431 and 61,156 cells placed, 73.5%
     - r42_decoder_hold
   * - r42a
     - rtr_link at bb8fd79, at 8 threads
     - final database, views, GDS, sign-off
     - +12.7 at sign-off
     - 0
     - +7.1 at sign-off
     - none
     - 0 router markers; sign-off fails electrical alone, 12 clock-gate enable pins at up to 334.7 ps at SS (build/signoff_r42_link)
     - 4,719.1 cells
     - r42_decoder_hold
   * - r42b
     - rtr_link at bb8fd79 from global route with a 20% slew margin, at 8 threads
     - final database, views, GDS, sign-off
     - +12.8 at sign-off
     - 0
     - +7.5 at sign-off
     - none
     - 0 router markers; SIGNOFF PASS, 29 checks (build/signoff_r42b_link)
     - 4,719.8 cells, 57.8% of the core
     - r42_decoder_hold
   * - r42c
     - gardena_rtr at bb8fd79 on r42b's views, from synthesis at 10 threads
     - final stage; stopped in its ECO stage when the machine was replaced
     - -71.0 at the final stage (-49.2 placed, ideal clocks)
     - -9,595.9 at the final stage
     - -12.3 at FF
     - 0 at global route
     - 6 router markers
     - 61,499 cells placed, 73.5%
     - r42_decoder_hold
   * - r43a
     - rtr_link at bb8fd79 rebuilt on a new machine, at 8 threads
     - final database, views, GDS, sign-off
     - +12.8 at sign-off
     - 0
     - +7.5 at sign-off
     - none
     - SIGNOFF PASS, 29 checks (build/signoff_r43_link); repeats r42b
     - 4,719.8 cells
     - r43_rebuild
   * - r43b
     - gardena_rtr at bb8fd79 on r43a's views, rebuilt on a new machine at 10 threads
     - final stage; the ECO stage stopped in its hold repair (RSZ-3009)
     - -71.0 at the final stage (-49.3 at global route)
     - -9,595.9 at the final stage
     - -12.3 at FF
     - 0 at global route
     - 6 router markers
     - 61,499 cells placed, 73.5%
     - r43_rebuild
