gardena_rtr: trial of the new grid, clock tree and shift-mode repair
====================================================================

Run r29 is a trial of the top, built in a separate work tree from the frozen RTL with the partition's
early timing views (from r28's first-pass global route; insertion 228.1 ps at SS in the view). It was
taken through placement and the clock tree only, to judge the power grid, the spine's leaf drivers
and the shift-mode hold repair before the top's build. Its figures are estimates on placement
parasitics; none is a sign-off figure.

Power grid
----------

``make ir-check`` (OpenROAD psm at TT, default activity for the top's cells, each partition lumped at
36.481 mW) ran on the trial placement with four grids built over it. The feed points are the bump
pads' points that ``flow/power_sources.tcl`` writes.

.. code-block:: text

   r27's grid            VDD 29.34 mV 4.191%  VSS 31.37 mV 4.482%  VSSPLL 34.18 mV 4.883%
   pairs every 10 um     VDD  9.23 mV 1.318%  VSS  9.32 mV 1.332%
   pairs every 8 um      VDD  8.07 mV 1.153%  VSS  9.00 mV 1.286%
   M7 every 5.4 um       VDD  6.70 mV 0.958%  VSS  5.75 mV 0.821%  VSSPLL 8.99 mV 1.284%  VDDPLL 0.21 mV

The worst points of the last three sit at partitions' supply pins, where psm puts each partition's
whole current on one point; the spine's worst cell, near (177, 157) um, read 10.44 mV with the
pairs every 10 um. Halving the M7 pitch did most, since M7 carries the current from M8 to the
partitions' M6 pins. M7 held 104,200 um of the routed top's signal wire in r26 against about 1.6
million um of tracks, so the grid built has M7 pairs every 5.4 um. Six ``VSSPLL`` straps with a gap
at the PLL's centre read 27.5 mV (3.93%) in psm, which attaches the PLL's current at that centre;
seven, one of them on the centre, read 10.3 mV at 1.6 um and 8.99 mV at 1.9 um.

Spine clock tree
----------------

.. code-block:: text

   clock leaves on pll_bypclk: 0 clock gates with 0 copies, 2 buffers over 26 registers
   clock leaves on clk_spine_clk: 51 clock gates with 291 copies, 512 buffers over 5084 registers
   scan_reorder_by_clock: hops between leaf clock nets 2169 before, 234 after
   leaf drivers: 854, mean arrivals 364.5 to 472.2 ps, target 422.1 ps
   leaf drivers sized, round 3: mean arrivals 408.5 to 442.8 ps, 1131 delay buffers

The tree builder's H-tree over the tall, narrow spine leaves its leaves 108 ps apart before sizing:
its branches end in the partitions' area, and their buffers are moved back into the spine (the
clock tree picture shows branches of up to 100 um to their leaves). Sizing alone brought them to
356.1 to 443.0 ps; delay buffers ahead of the early groups, 1,131 of them, to 408.5 to 442.8 ps.
After the delay chain and legalization the spine's registers spread over 470 to 523 ps at SS
(placement parasitics, SS alone loaded), so the build adds a last sizing pass on the legal places.
This trial sized without the clock-slew limit that r28 showed was needed; the build has it.

Shift-mode hold
---------------

``flow/shift_hold.tcl`` after the tree, with the shift constraints and 25 ps more hold at the
partitions' clock pins:

.. code-block:: text

   before   ss hold WNS -526.4 ps   ff hold WNS -350.6 ps, TNS -21,979.6 ps (1,259 endpoints)
   after    ss hold WNS   +1.6 ps   ff hold WNS   +5.2 ps
   buffers  5,667 with BUFx2 alone; 1,250 with the HB delay cells allowed

Timer
-----

A full timing update of the trial after the tree, with SS and FF loaded and placement parasitics,
took 14.6 s at 2 threads with 41,040 clock infos and 92,316 tags; 20,520 clock infos a corner are one
for each register clock pin, which clock reconvergence pessimism removal keeps apart. With it off the
count fell to 50 and the arrival update from 3.6 s to 3.1 s. The clock infos are therefore not what
makes the routed top's update take 65 to 85 s; delay calculation on the extracted parasitics is.
CRPR stays on, since without it the 5% derate would count the trunk's shared delay twice.
