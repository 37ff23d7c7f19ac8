rtr_link: clock tree on leaf drivers
====================================

Run r28 rebuilds the partition on the frozen RTL (b8fbfab) with a new clock tree. The tree builder
had put each clock gate's branch below the gate and balanced neither the gated branches against each
other nor against the free registers: registers arrived over 291 to 371 ps at SS (r08), and hold
repair added 7,930 buffers at the tree (r15) and 8,164 on the routed partition, which took the
routed utilization to 62.2%.

Now every register hangs on a leaf driver within a few microns of it (``flow/clock_leaves.tcl``).
Each clock gate is copied for every local group of up to 14 of its registers, with its enables
shared, free registers are grouped under leaf buffers, and each SRAM has a leaf buffer of its own.
The tree builder balances only the leaf drivers' inputs (``clock_tree_synthesis -clk_nets clk``,
SLVT buffers), and each driver is then sized so that its group's mean arrival meets the median,
among the sizes that keep its registers' clock slew under 70 ps at SS; a group that stays early
gets a delay buffer ahead of its driver. The scan chains are reordered so that neighbours share a
leaf.

Passes
------

The run took four passes from the tree on, each fixing what the one before showed:

.. list-table::
   :header-rows: 1

   * - pass
     - change
     - what it showed
   * - 1
     - leaf drivers sized to the median with every size allowed, groups of 18
     - final hold -0.7 ps at FF at an SRAM write input (``u_inbuf.u_data_low`` ``wdata_in[59]``)
   * - 2
     - 10 ps more hold at the SRAMs' clock pins in repair
     - sign-off: clock slew 99.8 ps at TT against 60 ps at 2,834 of 6,065 clock pins (the
       sizing had chosen ICGx1 and BUFx2 to slow early groups); enable slew 324.7 ps against
       320 ps at the clock gates' copies; VSS drop 0.54% against 0.5% at an SRAM leaf buffer on
       the north edge's row stubs (3.79 mV, 0.08 mV four microns south)
   * - 3
     - sizes limited by clock slew, groups of 14, delay buffers for early groups, SRAM buffers
       6 um south of their pins, repair_design with a 10% slew margin
     - sign-off: every check passed but ir, VSS 0.588% (4.11 mV) at the same SRAM buffer 6 um
       further south, so the drop was the buffer's own current, about 46 fF of SRAM clock pins
       at 1 GHz, and not the row stubs
   * - 4
     - one leaf buffer for each SRAM clock pin, in rows 4 um apart
     - below

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r15 and r21 (tree builder alone)
     - r28, pass 3
   * - register clock arrivals at SS, after the tree
     - 291 to 371 ps (r08)
     - leaf groups 218.8 to 240.3 ps, worst clock slew 69.9 ps (estimates)
   * - insertion in the SS timing view (``max_clock_tree_path``)
     - 291.4 ps (r21)
     - 181.7 ps at SS, 117.8 ps at FF
   * - hold buffers at the tree
     - 7,930 (r15)
     - 2,748: 752 on scan hops alone, 1,163 at data inputs, 209 at SRAM inputs, 624 ahead of
       shared logic
   * - hold buffers at global route
     - 234 (r15)
     - 130
   * - delay buffers ahead of leaf drivers
     - none
     - 214
   * - utilization, floorplan figure (3_pdn) and routed
     - 53.4% placed, 62.2% routed
     - 51.9%, 57.1% routed
   * - setup at SS and hold at FF after the tree
     - +1.2 ps, +8.0 ps (r15)
     - +6.0 ps, +9.0 ps
   * - setup and hold at global route, after repair
     - -2.6 ps, +6.9 ps (r15)
     - +6.6 ps, +11.2 ps
   * - hold buffers in the routed partition
     - 8,164 (r26's figure for r21's layout)
     - 2,878
   * - router violations by pass
     - 8,162, 859, 505, 9, 3, 3, 0 (r21)
     - 7,027, 750, 363, 8, 2, 2, 0 (671 s for the route stage at 10 threads)
   * - flow's final report: setup SS, hold FF
     - +1.3 ps, +0.7 ps (r21)
     - +1.0 ps, +7.1 ps

Sign-off
--------

``signoff run signoff/rtr_link.toml --record -j 5`` on pass 4 (about 20 minutes):

.. code-block:: text

   SIGNOFF PASS rtr_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r28
   * - setup slack (SS), hold slack (FF)
     - +7.9 ps, +0.7 ps
     - +1.0 ps, +7.1 ps
   * - clock latency at SS, clock skew, clock slew at TT
     - not recorded, not recorded, 26.4 ps (r15)
     - 203.8 ps, 21.3 ps, 45.0 ps
   * - port skew at SS
     - 29.4 ps (r15)
     - 11.7 ps
   * - power in the bench workload, clock power
     - 36.48 mW, not recorded
     - 36.66 mW, 3.50 mW
   * - static IR drop
     - 0.47% (3.3 mV, VSS)
     - 0.34% (2.41 mV)
   * - utilization (sign-off's figure), wire length
     - 62.2%, 186,560 um
     - 57.1%, 186,669 um

The setup slack is smaller, since the tree no longer gives the registers the useful skew of its old
imbalance, and setup repair stops at its margin. Hold gains 6.4 ps at FF. The views for the top were
written from this run, one corner a session: the SS view gives 181.7 ps of insertion from the clock
pin (291.4 ps in r21).

Not checked here: flat timing across both levels, which waits for the top's layout on these views.

