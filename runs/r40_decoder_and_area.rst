Decoder mend, the spine under its cell ceiling, and the top's tree aimed at the partitions
==========================================================================================

The machine that held run r39c was replaced, and with it every database. Run r40 rebuilds the
partition from synthesis on the committed flow and lays out the top again on three RTL changes:
the decoder's hang behind a read packet (5ce7f66), and two rounds of area changes that keep every
port's behaviour (60df16b, abd2b11). The top's clock tree stage aims the spine's leaves at the
partitions' registers (03364f0). The partition runs at 8 threads and the top at 10, as before.

Decoder hang
------------

The bench run ``config_behind_read`` (47c6934) sends a 4-phit read packet of seven reads on node
channel 0 and, 9 cycles behind its head, a 2-phit write packet on the same channel. The node returns
each credit in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``NUM_VC``
     - 03f15d0
     - 5ce7f66
   * - 2
     - 0 of 7 replies within 145 cycles (none within 5,000)
     - 7 replies in order by c + 63, read-back by c + 91
   * - 6
     - 0 of 7 replies
     - passes

The node output's mirror counted the phits waiting in the decoder, and the decoder credited them
only as it popped them. A read waits for room in the two-reply buffer, so the read packet's last
phits and the write packet stayed in the decoder, and once the 16-cycle window emptied the node
output's allowance of 4 refused the replies for good. The decoder now credits each phit as it
arrives, and holds new heads for the node output while more than 4 phits wait in it. Its FIFO holds
4 + 8 + 3 ``NUM_VC`` phits: the 8 cover the grants made before the hold reaches the allocator (a
grant reaches the FIFO 6 cycles later, and the hold takes 2 registers), and 3 the rest of one open
packet per channel. ``make defects`` passes all 24 runs on the final RTL (build/defects_final).

Cell count
----------

``make synth LEVEL=gardena_rtr``, buffers and ties aside, as sign-off's size check counts:

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - commit
     - change
     - cells
     - buffers and ties
   * - 03f15d0
     - r39c's RTL
     - 57,500
     - 4,431
   * - 5ce7f66
     - decoder mend, FIFO of 18 entries in place of 22
     - 56,569
     - 4,352
   * - 60df16b
     - credit history without its clear and masked by an age count; one headroom register per
       channel in place of both window counts; complement stored in the crossbar rows, the node
       port and the node pool
     - 51,309
     - 4,015
   * - abd2b11
     - reply source out of the link outputs' requests and crossbar selects; crossbar control stored
       inverted
     - 49,714
     - 3,972

The ceiling is 51,000. About 960 cells of abd2b11's 1,595 are its own; the rest is the mapper's
handling of the decoder's CRC cones, which moved by about 1,000 cells between equivalent RTL forms.
The margin of 1,286 cells therefore does not hold against any later RTL change without a new count.

Behaviour was checked by co-simulation of the old spine against the new one, every output compared
each cycle: 6.2 million random cycles at ``NUM_VC`` 2 and 6 for 60df16b against 03f15d0 and 2
million at each for abd2b11 against 60df16b, with illegal credits among the traffic. Both spines
also ran side by side inside the testbench over its 53 runs at ``NUM_VC`` 2 and 6 for 60df16b, with
no mismatch. A bounded model check of the allocator output at reduced sizes reached about 7 cycles
past reset and proves nothing.

Partition
---------

``make abstract LEVEL=rtr_link THREADS=8``, then ``make build/rtr_link/8_final.gds``, rebuilt the
partition in 64 minutes beside the other work: 25,010 cells from synthesis and 0 router violations,
as in r38. ``signoff run signoff/rtr_link.toml --out build/signoff_r40_link -j 3`` on the final RTL
(abd2b11):

.. code-block:: text

   SIGNOFF PASS rtr_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup +9.975 ps, hold +8.417 ps, 36.554 mW, clock skew 22.7 ps, clock slew 47.7 ps at TT

Every figure equals r39's.

Top function checks
-------------------

``signoff run signoff/gardena_rtr.toml --only lock,design,bench,coverage,mutants,size --out
build/signoff_r40_fn -j 3`` on abd2b11:

.. code-block:: text

   PASS  lock, size (49,714 cells, at most 51,000), design, bench (16 of 16), coverage
   FAIL  mutants      83.333 % (at least 85), 25 of 30 caught

The new RTL draws new mutants. Survivors: 3 (the reply source never presenting a second reply),
5 (a partition's credit totals kept through ``rst_n``), 12 (a decoder FIFO entry's channel bit
inverted), 16 (a link counter's clear decode), 20 (an input buffer SRAM's write clock inverted) and
control survivor 93 (a link's training state). Commit 7ce43dc adds two steps to the ``errors`` run:
passing and failing configuration packets in turn, so that a packet of each verdict starts in every
decoder entry, and replies held by the node's credits, which must leave one phit a cycle once the
credits return. ``signoff run signoff/gardena_rtr.toml --only mutants --out build/signoff_r40_mut -j
3`` then caught 3 and 12 (27 of 30 and 19 of 20, 1,425 s, pass). Survivor 16 changes only a local
address that the spine's partition bus never drives, shown by simulation; 5, 20 and 93 were judged
unobservable at the pins from the RTL alone and were not simulated.

Top placement
-------------

A first placement of 60df16b's RTL read -3.2 ps with ideal clocks (62,483 cells). It was stopped
when abd2b11 landed, and ``make place LEVEL=gardena_rtr THREADS=8`` placed abd2b11:

.. code-block:: text

   placement      setup -62.8 ps, TNS -1,524.7 ps (ideal clocks); 61,149 cells, 73.5%, SLVT 14.0%

The worst path is the allocator's one-cycle loop into the node input: from input 2's
``skip_none[0]`` through 25 cells to input 8's ``last[0]`` (1,004.1 ps of data), and from output 4's
``masked`` to input 8's ``remaining[3]``. r39c placed at -19.8 ps on the same loop.

Probe: the allocator's tie-off and the loop
--------------------------------------------

The only file of abd2b11 that touches the allocator's loop is ``rtr_spine_alloc.sv``, which ties off
the reply source's requests to the link outputs. A probe in a separate checkout put 60df16b's copy
of that file back on abd2b11 and ran synthesis and placement at 2 threads:

.. code-block:: text

   synthesis      55,916 cells, 4,121 buffers and ties: 51,795, over the ceiling
   placement      setup -5.6 ps, TNS -85.6 ps (ideal clocks)

Five lines of RTL that remove logic thus move the loop by 57 ps at placement and the count by 2,081
cells, both through the mapper's choices. The loop stays the design's limit until the allocator's
RTL change described in the README ("RTL freeze") is made, and the probe's RTL was not landed.

Clock tree
----------

Commit 03364f0 changes the top's tree stage, on evidence read from a tree of r39c's RTL on this
machine (the flow of 03f15d0, tree stage at 4 threads, read at SS on placement parasitics): the leaf
balance aimed at the spine's own upper quartile, which crept from 454.4 to 509.2 ps over four rounds,
so the spine's leaves ended at 489.1 to 516.4 ps, after every partition register (381.8 to 465.3
ps). The node port's delay-stage gate copies drove 17 registers over 50 um and slewed 53.6 ps at TT
even at their strongest size. The stage now balances the leaves to the middle of the partitions'
registers, holds every leaf to 56 ps of slew at SS and splits a leaf that exceeds it at its strongest
size. On abd2b11:

.. code-block:: text

   spine leaves over 56.0 ps of slew at their strongest size, round 0: 6 split
   spine leaves over 56.0 ps of slew at their strongest size, round 1: 1 split
   spine tree: leaf driver inputs arrive 310.8 to 393.7 ps at SS
   spine leaves, round 0: target 438.3 ps, 815 delay buffers (815 in all), 0 leaves raised
   spine leaves, round 3: target 438.3 ps, 5 delay buffers (970 in all), 0 leaves raised
   spine leaves legalized: mean arrivals 430.8 to 459.2 ps, 970 delay buffers
   spine pass 0: partitions 438.3 ps, spine registers 440.9 ps (free 439.8, gated 442.2), +0 delay buffers
   clock tree     setup -102.8 ps, TNS -20,830.4 ps; hold -9.0 ps SS, -13.6 ps FF      4,344 s
   shift hold     hold +6.0 ps SS and FF in shift mode                                   310 s

The tree database was read again at each corner by a script outside the flow, and the project's
flat timing script (``tests/targets/flat_timing.tcl``) ran on its netlist and placement-estimated
parasitics with the partition's routed netlist and parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r39c, routed and after the fix stage
     - r40, tree stage
   * - skew across both levels at SS
     - 209.6 ps
     - 97.8 ps (373.5 to 471.2 ps)
   * - skew across both levels at FF
     - 140.9 ps
     - 80.2 ps
   * - worst clock-pin slew at TT
     - 61.7 ps (sign-off)
     - 43.7 ps, no pin over 45 ps
   * - forwarded clocks at SS
     - within 28.3 ps
     - 30.1 ps at ``clk_out_xn`` (limit 30)

The tree-stage figures are estimates: the placement parasitics leave the PLL's output net without
parasitics, which the flat script reports as a failed item, and in r39c routing, the ECO and the fix
stage added 75 to 110 ps to the spread after its tree. They show where the tree starts, not what
sign-off will read.

Setup after the tree is -102.8 ps in the allocator's loop: output 7's ``shared_free[1]`` (clock
454.0 ps, late) into input 8's ``last[0]`` (383.1 ps, early), the placement's path with the clock's
share added. Hold after the tree misses by 13.6 ps at FF between neighbouring stages of the credit
histories, which since 60df16b run flop to flop without a gate between them, and is left to the
repair at global route.

.. figure:: images/r40_gardena_rtr_cts_clock.png

   r40's tree: the trunk up the spine, the leaf drivers, and the gated leaves of the node pool and
   the decoder in the lower half.

Global route
------------

.. code-block:: text

   global route   setup -111.9 ps, TNS -47,223.8 ps; hold -9.7 ps SS, -18.4 ps FF (before repair)
                  setup -63.5 ps, TNS -10,321.1 ps; hold +6.6 ps SS, +5.1 ps FF;         3,096 s
                  no overflow, M2 26.1%, M3 37.1% used

Against r39c (-48.1 ps, TNS -5,681.8 ps), setup is 15 ps worse, again in the allocator's loop: from
output 0's ``link_up`` to input 8's ``remaining[3]`` and ``last[1]``. The repair cleared hold,
the credit histories' included. Detailed route had just started when the session ended, and the run
was stopped there. The ECO, fix and swap stages and every layout check of sign-off were not run on
this RTL. The top's last finished layout stays r39c, of 9348d17's RTL.

Not run or not checked
----------------------

- Sign-off of the top's layout on the present RTL, ``make flat-timing`` and ``make budgets`` on
  routed databases.
- A co-simulation of the merged RTL against 03f15d0: the decoder mend changes behaviour by design,
  so the merged tree was checked by ``make defects``, the twelve sign-off runs and the function
  sign-off instead.
- Timing of the decoder's backlog flag, a new path from a decoder register to the allocator's
  capture registers of every input.
- The fix stage's list of early registers and the swap stage's list are r39c's and need this
  layout's reports.
