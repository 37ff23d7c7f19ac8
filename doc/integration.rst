gardena-rtr integration notes
=============================

gardena-rtr is delivered to the node chip as one hard block, ``gardena_rtr``, with its own PLL. It
takes a 100 MHz reference and a reset, and it gives the eight link PHYs and the node each a forwarded
copy of its 1.0 GHz core clock together with their phits. The design itself is described in
Specification_, and the pins and registers in Interface_.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - pin
     - direction
     - use
   * - ``ref_clk``
     - in
     - 100 MHz PLL reference, asynchronous to everything else, running whenever the router is used
   * - ``test_clk``
     - in
     - 200 MHz scan shift clock, used only in ``test_mode``, and may be held low otherwise
   * - ``clk_out_xp`` to ``clk_out_tn``
     - out
     - forwarded core clock for each link's PHY, on the die edge beside that link's pins
   * - ``clk_out_node``
     - out
     - forwarded core clock for the node, on the south edge beside the node pins

Each forwarded clock is a copy of the core clock, tapped from the clock tree so that its edge at the
pin matches the mean clock arrival at the registers of its port. The PHY and the node should time
their phits against it. The forwarded clocks follow the core clock in every state. They run at
1.0 GHz in operation, at the ``ref_clk`` frequency while a divider change holds the core in reset, at
whatever the PLL gives while it is out of lock, and at ``test_clk`` in shift. The router sends only
training idles while the core is in reset, so the PHYs need not capture valid data in those states.

Port timing
-----------

Every port is timed against its forwarded clock's edge at the pin, which stands for the mean clock
arrival at the port's registers. The target for the difference between the two is 30 ps at every
corner, the spread that sign-off allows between a port's registers and their mean arrival, and flat
timing reports it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - pins
     - timing at the router's pins
   * - ``link_*_rx_phit``
     - valid from 400 ps after the edge of that link's ``clk_out`` until the next edge (hold 0 ps)
   * - ``link_*_tx_phit``
     - change no earlier than the edge of that link's ``clk_out`` and are valid from 600 ps after it
       until the next edge
   * - ``node_in_phit``, ``node_in_next``
     - valid from 500 ps after the edge of ``clk_out_node`` until the next edge (hold 0 ps)
   * - ``node_out_phit``
     - changes no earlier than the edge of ``clk_out_node`` and is valid from 500 ps after it until the
       next edge

Inputs must meet these figures, and outputs are guaranteed to. Flight time between the router and a
PHY, in either direction, comes out of the PHY's share of the cycle. How the cycle is shared inside the
router is derived in Specification_, section "Port budgets".

A link's PHY and wire may take up to 37 cycles each way, from one router's transmit register to the
neighbour's receive pin register, at the ``NUM_VC`` of 2 that is built. Beyond that a single channel
can no longer run at one phit per cycle. The bound is derived in Specification_, section "Input buffer
and PHY latency". The node must credit its receive buffer to the router as 16 entries with two private
per channel (Interface_, section "Credits").

Resets
------

``rst_n`` is asynchronous and active low. Hold it low as Interface_, section "Reset at the pins",
requires. After it rises the router locks its PLL, waits a settling count and releases its core, and
the links then train with their peers. The router needs no reset from the chip for a divider change or
a loss of lock, because it resets its own core in both cases. A PHY that resets on its own while the
router runs is handled by link training. The node port has no training, so the node must reset only
with ``rst_n``.

Hold ``test_mode`` and ``scan_en`` at 0 in operation.

PLL supply and keep-out
-----------------------

The PLL has its own supply, ``VDDPLL`` and ``VSSPLL``, at the core voltage. Each comes from a bump of its
own, ``VDDPLL`` from the site over the PLL at the south end of the spine and ``VSSPLL`` from the next site
north. The router joins neither to the core grid, and the chip must not join them to ``VDD`` or ``VSS``
on the die. The PLL draws 4 mW.

The PLL measures 30 x 24 um and keeps 5 um clear around it, 40 x 34 um at the south end of the spine
with its lower edge on the die edge. No chip-level cell and no chip-level wire other than the PLL's
supply may cross that area. Route no other net on the two PLL bump sites.

Scan
----

The router has 36 scan chains, four in each partition and four in the spine. Chain 4p + k (k from 0 to
3) runs through partition p, with partitions numbered 0 ``xp`` to 7 ``tn``, and chains 32 to 35 through
the spine. Each enters on ``scan_in[n]`` and leaves on ``scan_out[n]``. To shift, you set ``test_mode``
and ``scan_en`` to 1 and clock ``test_clk`` at up to 200 MHz, and the PLL is then bypassed. Capture uses
``test_mode`` 1 with ``scan_en`` 0. The chain lengths are set at scan insertion, which balances the four
chains of each level.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - ``gardena_rtr`` with the eight ``rtr_link`` copies and the PLL merged
   * - LEF
     - outline, pins and blockages of ``gardena_rtr``
   * - Liberty
     - timing of ``gardena_rtr`` at the slow, typical and fast corners, one file per corner
   * - netlist
     - Verilog of ``gardena_rtr`` and ``rtr_link`` after scan insertion
   * - SPEF
     - extracted parasitics of the top and of each ``rtr_link`` copy
   * - SDC
     - constraints of the top and of the partition, for the ``func`` and ``shift`` modes
   * - PLL views
     - LEF, Liberty and a behavioural Verilog model of ``gardena_pll``, written from its data sheet
   * - budgets
     - the partition's port budgets, given in Specification_, section "Port budgets"

The Makefile builds these views from the repository. None has been built yet, and figures marked as
estimates in the specification come from the plan.

.. _Specification: spec.html
.. _Interface: interface.html
