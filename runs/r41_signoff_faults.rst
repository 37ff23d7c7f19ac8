Faults of a full sign-off run: crossings, a pin strip in the top's grid, and slew after the fix stage
=====================================================================================================

A ``make signoff`` run of 709753d (the RTL of abd2b11) from a clean checkout took both levels through
the committed flow, the top to its ``11_swap`` database, and failed on four items that
``signoff/pending`` did not list. Run r41 mends or answers each of them on a new machine, on which
both levels were rebuilt from the committed files: the partition at 8 threads and the top at 10, as
for r40.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item (709753d)
     - what the run read
     - answer
   * - ``crossings:unlisted``, ``crossings:static``
     - 192 crossings in each mode from the partitions' ``sp_phit[2:0]`` (asynchronous) to the
       crossbar's ``control_inverted`` registers, and the static entry matching nothing
     - the entry names the registers that abd2b11 introduced (56b42ce)
   * - ``electrical:slew`` in both modes at SS
     - 2 pins at 353.2 ps against 320: the QN of
       ``u_spine.g_row[3].u_xbar_row.control_inverted[6]_reg`` and ``load_slew28393/A``
     - a second round in the fix stage (4ca8c0e), not yet run on the top
   * - ``routing:rules`` (Metal_Spacing, Lef58EolKeepOut) and ``drc:rule/M4.S.1``
     - one M4 marker at 188.163 209.271 um between VDD and ``sp_phit[390]``
     - no M5 strap beside the partitions' pin edges (4ca8c0e)

Crossings
---------

Since abd2b11 the crossbar stores each output's control byte inverted, in
``control_inverted`` registers of each row and of the node output. The static entry for the
partitions' credit bits, which the partition ties low and whose timing view gives them no arc, still
named ``sp_xin_phit[*]_reg`` and ``u_spine.out_phit[*]_reg``. On the top's floorplan database of
this run (``-D stage=2_floorplan``, the synthesized netlist with this rebuild's partition views),
``signoff run --only crossings`` with the old entry fails with the same 192 crossings in each mode;
with the new entry it passes, 12 of 12 items (build/so_cross_fp).

M4 marker at the partitions' pin edges
--------------------------------------

The marker lay 1.05 um west of ``u_link_yp``'s west edge (189.216 um), on the M4 pad of a via stack
from the core grid's M5 VDD strap at x 188.052 to 188.172 um down to the M2 rail at y 209.25 um. The
pin's M4 track at y 209.271 um crosses that pad. Every signal pin of a partition is an M4 pin on
its east or west edge, and the core grid's M5 pairs stand every 4.32 um, so wherever a pair falls
within a micron or two of the halo its pads lie across the pins' exits.

The top's grid now obstructs M5 while ``pdngen`` runs in a strip from the halo to 3 um beyond it on
both sides of every partition, so the nearest pair stands at least 4.08 um from the pins. On this
run's ``3_pdn`` database the pair at x 187.86 to 188.172 um remains only in the channels between
partition rows, and ``check_power_grid`` finds every supply net connected (PSM-0040). The picture
shows that corner of ``u_link_yp`` after placement (x 180 to 196 um, y 200 to 216 um): the pair west
of the edge stops at the channel, and the next pair, 4.3 um further west, runs on.

.. image:: images/r41_gardena_rtr_pin_strip.png

Placement and the tree read exactly as r40's, as M5 straps do not enter placement; global route and
later stages differ a little.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - stage of the top
     - setup WNS / TNS at SS (ps)
     - hold WNS (ps)
     - router markers
   * - placement (ideal clocks)
     - -62.8 / -1,524.7 (r40: the same)
     - n/a
     - n/a
   * - clock tree
     - -102.8 / -20,830.4 (r40: the same)
     - -13.6 at FF
     - n/a
   * - global route, after repair
     - -63.4 / -12,499.9 (r40: -63.5 / -10,321.1)
     - +1.7 at FF
     - no overflow
   * - detailed route, extracted (8_final)
     - -89.7 / -17,786.5
     - -2.1 at FF
     - 0 (r39c: 2)
   * - ECO (9_eco)
     - -82.0 / -3,266.7
     - -0.5 at FF
     - 0

Sign-off's routing check on the ``8_final`` database finds no rule marker (build/signoff_r41_final),
and its drc check finds no M4.S.1 marker and passes its other three items, with the GDS streamed by
the flow's recipe (build/signoff_r41_final_drc, 4,912 s at -j 3). Both fail only because the M4 rows
in ``signoff/pending`` have nothing under them. The ECO and fix
stages route every net again, so the item is judged only on the ``11_swap`` database, which this run
had not reached at landing.

Slew after the fix stage
------------------------

The fix stage repairs slew with ``repair_design`` on the ECO's extracted wires, and then routes every
net afresh (``fix_clear_all``), so a net can leave it over the limit. The two pins of the 709753d
run are the QN of an SDFHx1 and the input of the buffer on its net, at the same 353.2 ps, so the
wire between them is short and the flop drives too much load. An SDFHx1 at SS gives 272 ps of output
transition into 23 fF, its SLVT version 235 ps, and an SDFHx2 147 ps (Liberty of the kit).

The stage now extracts after its first round. Where slew or capacitance still misses, or the router
left a marker, a second round speeds up each driver over 304 ps (5% in hand): first to the SLVT cell
of the same size, which keeps the outline, pins and wires, then up one size, at most three steps in
all. It routes again only the nets of the cells that moved, of their neighbours and of the marked
nets; should the router stop on a pin without an access point (DRT-1231), it routes every net
afresh. A first version with ``repair_design`` in the second round stopped with RSZ-0074 (a net
whose global route reached 2 of 12 pins) in the trial below, so the round adds no buffer.

The trial ran the new stage on a scratch copy of rtr_link's routed database, with the first round's
``repair_design`` left out and the limits lowered to 100 ps (SDC) and 95 ps (the round), so that the
second round had work:

::

  fix: 16590 slew and capacitance misses and 0 marked nets after the first round
  fix: 1059 drivers swapped to SLVT
  fix: 1211 drivers upsized
  fix: 800 new, resized, moved or reconnected cells
  [ERROR DRT-1231] Pin u_align.entries\[479\]_reg/SE does not have access point
  fix: a pin had no access point (DRT-1231), so every signal and clock net is routed afresh
  fix: 4850 slew and capacitance misses after the second round

The stage then wrote its database and ended normally after 4,100 s. The fallback's route of the
whole partition after 20 passes kept 401 markers, where the flow's own route of the partition ends
with none; at the top the first round's route of every net already takes that path. The trial
shows the round's steps working; it does not show what the round does to the top's two pins.

Read on this run's ECO database (``9_eco``, its own extraction, by a script outside the flow), 25
pins miss the slew limit at SS, the worst by 60.2 ps at ``place18835/A``. Most are the QN pins of
crossbar row flops (``payload_inverted``), the scan inputs that they feed, and the buffers on long
spine wires that ``repair_design`` named ``wire`` and ``load_slew``; the ECO stage's own upsizing
left 18 INV and BUF drivers over its 288 ps target. ``control_inverted[6]_reg/QN`` of row 3 reads
32.4 ps there, so in the 709753d run its miss arose in the fix stage, which repairs these on the
same extraction before it routes every net again.

Partition
---------

The partition rebuilt on this machine reads as r40a: 25,010 cells, no router marker. Its sign-off,
with the bench of 865d244, passes (build/signoff_r41_link, SIGNOFF PASS rtr_link, 29 checks): setup
+9.975 ps and hold +8.417 ps at the worst corner, 36.55 mW, skew 22.7 ps, clock slew 47.7 ps.

Fix and swap stages
-------------------

The fix stage was started again from the ECO database in a later session (``make eco
LEVEL=gardena_rtr THREADS=10``). A first attempt was stopped by the kernel (signal 9) in its second
round, when a partition rebuild ran beside it on the same 47 GB machine; alone, the stage peaked at
44.2 GB and took 6,849 s. Its log:

::

  fix: 7 slew and capacitance misses and 0 marked nets after the first round
  fix: 177 drivers swapped to SLVT
  fix: 193 drivers upsized
  fix: 108 new, resized, moved or reconnected cells
  fix: removed the wires of 876 nets
  fix: 0 slew and capacitance misses after the second round

Sign-off on the ``11_swap`` database, in split runs (build/so_r41_swap, build/so_r41_swap_t,
build/so_r41_swap_drc):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - electrical
     - every slew, capacitance and fanout item met in both modes at all corners; worst slew 302.6 ps
       at SS (``payload_inverted[170]_reg/SI`` of row 3) against 320 ps. It fails only because the two
       slew rows in ``signoff/pending`` have nothing under them
   * - routing
     - no marker at the M4 pin exit of ``u_link_yp``, but 5 of 18 items pass: 28,330 Min_Area
       markers on M2 and thousands more of Min_Area and Corner_Spacing on M2 to M7, and the note
       "no wire has a patch: extract_parasitics drops them, so write the database and the DEF before
       it"
   * - slack
     - setup -74.4 ps at SS on 88 endpoints (TNS -1.392 ns), the allocator's loop from output 0's
       ``link_up`` to input 8's ``skip_one[0]``; hold -13.5 ps at FF in both modes at one scan hop,
       ``u_spine.g_row[3].u_xbar_row.payload_inverted[74]_reg/QN`` to
       ``u_spine.u_alloc.g_input[2].u_input.remaining[9]_reg/SI``
   * - clocks
     - ended after 6,397 s (build/so_r41_swap_t, read before the machine that held it was
       replaced): port skew met in both modes at every corner (at most 20.5 ps against 50 ps); clock
       slew at TT 61.9 ps against 60 ps in both modes at
       ``u_spine.u_node.u_pool.g_entry[17].payload_inverted[27]_reg/CLK``, 3 of 14,061 clock pins
       over, behind the clock gate copy ``u_entry_gate.u_icg_clone6`` (an ICGx5). The same pin reads
       74.1 ps at SS on the same parasitics; the tree stage had held that leaf to 56 ps at SS on
       placement parasitics
   * - drc
     - no M4.S.1 marker, but 2 of 8 items pass: 46,744 markers of V1.M2.EN.2, 3,400 of M3.S.6, 944
       of M2.S.6 and 24 of V1.S.3, and 16 M2 wires of the database missing from the GDS (273 of the
       die's 1,364 windows, 3,449 s at -j 5)

Both new misses come from the fix stage of 4ca8c0e. Its first round now extracts the routed database
to judge slew before the second round, and ``extract_parasitics`` drops the router's patch wires
from the database in memory, which the stage then wrote as ``10_fix.odb``; the ECO and final stages
write their databases before they extract. The stage now writes a copy and extracts it in a session
of its own (5b3553e). The hold miss is a scan hop whose launch flop the second round made an SDFHx2
in SLVT to meet slew on its long functional wire, so its QN reached the neighbouring scan input 13.5
ps early; the second round now repairs hold after it speeds up drivers (a6519db). Neither change has
run on the top yet.

Not run or not checked
----------------------

- Sign-off checks on the ``11_swap`` database other than those in the table above.
- The records of the split sign-off runs (build/so_r41_swap*) were lost with the machine that held
  them; the figures above are those read from them before.
- ``make flat-timing``, ``make budgets``, the scan simulations and ``make four-state`` on this
  layout.
- Setup in the allocator's loop (-82.0 ps after the ECO, -74.4 ps on ``11_swap``) was not worked on
  in this run.
