rtr_link: placement on the designed floorplan
=============================================

``make place LEVEL=rtr_link`` took the partition (NUM_VC 2, RTL and flow as committed in 071b121, from a clean clone) through the
project's synthesis, floorplan, power grid and placement scripts, with
``constraints/rtr_link_func.sdc`` (port budgets of the plan, 5% derates, 10% on the SRAMs). The
outline is derived from the synthesized area for 52% utilization and comes to 107.136 x 93.960 um.

.. code-block:: text

   setup WNS  11.9 ps
   setup TNS  0.0 ps
   hold WNS   -12.0 ps (ideal clocks)
   cells      24830 (6064 flops), 2206 taps, 4 macros
   cell area  3782.4 um2 (taps included), macros 1193.8 um2, core 9636.8 um2
   utilization 51.6 %
   Vt         7541 LVT, 16739 RVT, 550 SLVT (SLVT 2.2 %)

The worst path is a presentation flop driving its pin, ``sp_head_ovc[4]_reg`` to ``sp_head_ovc[4]``,
which the 850 ps output delay leaves 120 ps for; it arrives at 108.1 ps. An earlier run of the same
RTL, before the test nets were repaired, had WNS +5.6 ps. Every internal path
passes. Unlike r03, this run has no scan margin in the uncertainty, so its slack is about 18 ps
better than the partition will see once the scan flops are in.

.. image:: images/r05_rtr_link_place.png

Not judged: hold (ideal clocks), real scan flops (about 18 ps each in ASAP7, which r03 allowed for),
the clock tree and routing.
