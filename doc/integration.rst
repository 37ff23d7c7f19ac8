gardena-rtr integration notes
=============================

gardena-rtr is delivered to the node chip as one hard block, ``gardena_rtr``, with its own PLL. It
takes a 100 MHz reference and a reset, and it gives each of the eight link PHYs and the node a
forwarded copy of its 1.0 GHz core clock together with their phits. The block measures 308.448 x
435.240 um, the outline set in runs r09 and r11 and frozen with the RTL at b8fbfab. The design itself
is described in Specification_, and the pins and registers in Interface_.

Pins
----

Every signal pin lies on the east, west or south edge, and the north edge has none. Pins on the east
and west edges use M4 and M6, and pins on the south edge M5 and M7 (Specification_, section "Pins").
The partitions stand in four rows, from south to north x, y, z and t, with the plus link of each
dimension on the east side and the minus link on the west side.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - pins
   * - east, one row each
     - ``link_xp_*``, ``link_yp_*``, ``link_zp_*`` and ``link_tp_*`` (``rx_phit`` and ``tx_phit``), each
       with its ``clk_out_xp`` to ``clk_out_tp`` beside it
   * - west, one row each
     - ``link_xn_*``, ``link_yn_*``, ``link_zn_*`` and ``link_tn_*``, each with its ``clk_out_xn`` to
       ``clk_out_tn`` beside it
   * - south, west of the PLL
     - ``node_in_phit`` and ``node_in_next``
   * - south, east of the PLL
     - ``node_out_phit`` and ``clk_out_node``
   * - south, below the x row
     - ``ref_clk``, ``test_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[35:0]`` and
       ``scan_out[35:0]``

The supply pins are described under Supplies_.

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
     - forwarded core clock for each link's PHY
   * - ``clk_out_node``
     - out
     - forwarded core clock for the node

Each forwarded clock is a copy of the core clock, tapped from the clock tree so that its edge at the
pin matches the mean clock arrival at the registers of its port. The PHY and the node time their phits
against it. The forwarded clocks follow the core clock in every state. They run at 1.0 GHz in
operation, at the ``ref_clk`` frequency while a divider change holds the core in reset, at whatever the
PLL gives while it is out of lock, and at ``test_clk`` in shift. The router sends only training idles
while the core is in reset, so the PHYs need not capture valid data in those states.

Port timing
-----------

Every port is timed against its forwarded clock's edge at the pin. The constraints give 400 ps outside
the router on the link ports and 500 ps on the node port, counted from the mean clock arrival at the
port's registers (``constraints/gardena_rtr_func.sdc``).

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

Inputs must meet these figures, and outputs are guaranteed to. They hold as long as the edge of each
``clk_out`` at its pin stays within 30 ps of the clock's arrival at every register of its port, at every
corner. Sign-off reports the clock skew among the port registers, 29.7 ps at SS in the partition (run
r19), but no check reports the offset of the forwarded clock's own pin from them yet. Flight time
between the router and a PHY, in either direction, comes out of the PHY's share of the cycle. How the
cycle is shared inside the router is derived in Specification_, section "Port budgets".

A link's PHY and wire may take up to 37 cycles each way, from one router's transmit register to the
neighbour's receive pin register, at the ``NUM_VC`` of 2 that is built. Beyond that a single channel
can no longer run at one phit per cycle. The bound is derived in Specification_, section "Input buffer
and PHY latency". The node must credit its receive buffer to the router as 22 entries with two private
per channel, and as a sender it must follow the same credit rule as the router (Interface_, section
"Credits").

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - pin
     - net
     - feeds
   * - ``VDD``
     - core supply
     - the spine, the eight partitions and their SRAMs
   * - ``VSS``
     - core ground
     - as ``VDD``
   * - ``VDDPLL``
     - PLL supply
     - ``u_pll`` alone
   * - ``VSSPLL``
     - PLL ground
     - ``u_pll`` alone

All four are at the core voltage, 0.7 V at the typical corner. The top's grid uses M8 and M9 and is fed
from bumps, and the partitions take their supply from it on M6. ``VDDPLL`` and ``VSSPLL`` come from
bumps of their own. The router joins neither to the core grid, and the chip must not join them to
``VDD`` or ``VSS`` on the die.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - consumer
     - power
     - source
   * - PLL, on ``VDDPLL``
     - 4 mW
     - PLL data sheet
   * - each partition, on ``VDD``
     - 36.5 mW
     - partition sign-off in the bench workload, run r19
   * - top cells, on ``VDD``
     - 54.9 mW
     - ``make ir-check`` on run r27, at default activity, an estimate

The router's static drop is held to 2% of the supply on each rail from its bumps to its cells, 0.5%
inside a partition and 1.5% at the top (Specification_, section "IR drop").

Bump pattern
~~~~~~~~~~~~

The bump pattern is derived in the specification's power grid section.

PLL keep-out
~~~~~~~~~~~~

The PLL measures 30 x 24 um and keeps 5 um clear around it, 40 x 34 um at the south end of the spine
with its lower edge on the die edge. No chip-level cell and no chip-level wire other than the PLL's
supply may cross that area.

PLL programming and lock
------------------------

The PLL multiplies ``ref_clk`` by its divider. Its divider and bypass inputs are driven by the router's
own sequencer in the reference domain (``rtl/rtr_spine_reset.sv``), which changes them only in bypass
and with the core in reset, so the chip drives no PLL pin. You program the divider with a write to the
PLL register (address 0x0006) in a configuration packet, and you read the PLL's state in STATUS bit 10,
which is 1 while the PLL is locked and no divider change is pending (Interface_, section "Global
registers"). The divider resets to 10, and the design is timed for that value alone (1.0 GHz). Other
values are not timed.

After ``rst_n`` rises, the sequencer brings the router up in these steps, counted in ``ref_clk``
cycles from ``rtl/rtr_spine_reset.sv``:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - step
     - what happens
     - length
   * - 1
     - The PLL runs in bypass, so the core clock is ``ref_clk``, and the core is in reset. After
       ``rst_n`` the divider is 10.
     - until ``LOCK``
   * - 2
     - ``LOCK``, past its synchronizer, must stay high without a break.
     - 16 cycles
   * - 3
     - Bypass is cleared, and the core stays in reset.
     - 8 cycles
   * - 4
     - The core reset is released through its synchronizer and reset pipelines, and every link trains.
     -

A divider write asserts the core reset, sets bypass 8 cycles later and loads the new divider 8 cycles
after that. After 8 more cycles the sequence goes on from step 1 with the new divider. Commands after
the PLL write may be applied before or after the core reset starts, so you put the PLL write last in its
packet. A loss of lock resets the core until step 2 and step 3 have passed again. The PLL is not
bypassed then, and the core runs on whatever the PLL gives. The configuration state survives both cases,
but table writes that were queued and a commit that had not yet swapped are lost (Specification_,
section "Resets").

In ``test_mode`` the sequencer takes ``LOCK`` as present and forces bypass, so ``test_clk`` clocks the
whole router.

The wire from the PLL's ``LOCK`` to the first stage of its synchronizer has no timing bound. The PLL's
Liberty view gives ``LOCK`` no timing arc, so no path starts at it, and the wire is listed as open in
``signoff/pending``. ``LOCK`` must stay high for 16 reference cycles before the sequencer acts on it,
so only a wire delay of a reference period or more would matter.

Resets
------

``rst_n`` is asynchronous and active low. Hold it low for at least four ``ref_clk`` cycles with
``ref_clk`` running. The router needs no other reset from the chip, because it resets its own core for
a divider change or a loss of lock.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - event
     - at the pins
     - what the chip does
   * - ``rst_n`` low
     - Outputs take their reset values from the second rising core clock edge after ``rst_n`` falls,
       and ``node_out_phit`` from the first. Every ``link_*_tx_phit`` carries first-stage training
       idles and ``node_out_phit`` training idles until the core reset ends.
     - Nothing but the reset. Do not act on the outputs before that edge.
   * - core reset by the PLL sequencer
     - As for ``rst_n``, and the links train once it ends.
     - The PHYs train. When the node sees training idles, it drops a packet it was receiving from the
       router, frees its receive buffer and restores full credits, and it sends a packet that it was
       sending again from its head.
   * - PHY reset
     - That link trains. The rest of the router runs on.
     - Nothing.

The node port has no training, so the node resets only with ``rst_n``. The node may send phits from
the first cycle in which ``node_out_phit`` carries something other than a training idle (Interface_,
section "Reset at the pins"). Hold ``test_mode`` and ``scan_en`` at 0 in operation.

Scan
----

The router has 36 scan chains, four in each partition and four in the spine. Chain 4p + k (k from 0 to
3) runs through partition p, with partitions numbered 0 ``xp`` to 7 ``tn``, and chains 32 to 35 run
through the spine. Each enters on ``scan_in[n]`` and leaves on ``scan_out[n]``. Every clock gate takes
its test enable from ``scan_en``, so the gates are open while the chains shift. Two groups of
registers are on no chain (``build/gardena_rtr/reports/scan_swap.txt``, run r30): the reference
domain's 26 registers, which are not clocked by the core clock, and 12 core-domain registers of the
reset pipeline and its synchronizers, whose asynchronous reset no scan flip-flop of the kit has.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - chains
     - length
     - source
   * - 4p
     - 1,517 flip-flops
     - partition chain 0, from the partition's placement report
       ``build/rtr_link/reports/scan_chains.txt`` (runs r09 and r28)
   * - 4p + 1 to 4p + 3
     - 1,516 flip-flops
     - partition chains 1 to 3, from the same report
   * - 32
     - 2,563 flip-flops
     - the top's placement report ``build/gardena_rtr/reports/scan_chains.txt`` (run r30)
   * - 33 to 35
     - 2,562 flip-flops
     - the same report

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - pin
     - shift
     - capture
     - notes
   * - ``test_mode``
     - 1
     - 1
     - bypasses the PLL and the reset synchronizers
   * - ``scan_en``
     - 1
     - 0
     -
   * - ``test_clk``
     - up to 200 MHz
     - the capture pulse
     - reaches every register through the PLL bypass
   * - ``rst_n``
     - held
     - held
     - must not change while the chains shift

In shift, the tester may take 2 ns of the 5 ns ``test_clk`` period on every data pin, inputs and outputs
alike (``constraints/gardena_rtr_shift.sdc``). Capture is timed with the functional constraints. The
scan shift simulation (``make scan-sim``) shifted a pattern through all 36 chains of the routed top in
run r26.

Hand-off views
--------------

``make handoff`` builds the views of each level into ``build/handoff/rtr_link/`` and
``build/handoff/gardena_rtr/``, from the partition's ``build/rtr_link/8_final.odb`` and the top's
``build/gardena_rtr/11_swap.odb``. It rebuilds neither. A database that is missing, or a GDS, SPEF or
partition view older than its database, stops that level with a message naming the make target that
builds it. ``make handoff-rtr_link`` and ``make handoff-gardena_rtr`` build one level.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - file
     - contents
     - made by
   * - ``LEVEL.gds``
     - layout; the top holds the eight partitions, and the SRAMs and the PLL are empty cells
     - the flow's GDS of the stage
   * - ``LEVEL.lef``
     - outline and pins; every layer that the level uses is a whole obstruction
     - ``make abstract`` (partition), ``write_abstract_lef`` (top)
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing in functional mode at each corner
     - ``write_timing_model``, one corner in each session
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - netlist without and with supply pins
     - ``write_verilog``
   * - ``LEVEL.spef``
     - parasitics of the level's own nets
     - the flow's extraction of the stage
   * - ``constraints/LEVEL_func.sdc``, ``constraints/LEVEL_shift.sdc``, ``constraints/margins.sdc``
     - constraints of each mode
     - ``constraints/``
   * - ``gardena_pll.lef``, ``gardena_pll_{ss,tt,ff}.lib``, ``gardena_pll.v``, ``gardena_pll_ctrl.sv``
     - the PLL's views from its data sheet and its behavioural model, with the top only
     - ``views/`` and ``models/``
   * - ``MANIFEST.txt``
     - every file above with its sha256, the commit and its local changes, the run named by
       ``HANDOFF_RUN`` (``make handoff HANDOFF_RUN=r28``, for example), the database and stage, and
       whether the scripts recorded in the stages' stamps match the checkout
     - ``flow/handoff.sh``

The kit's extraction rules hold one corner, so each level has one SPEF, used at every timing corner.
The top's SPEF covers the top's own nets, and the partition's is read once for each of the eight
instances (``read_spef -path u_link_xp`` and so on). The SDC files source the sign-off command's port
budget helpers (``/opt/signoff/sdc.tcl``) and ``constraints/margins.sdc`` from the working directory, so
you read them from the level's hand-off folder. The partition's port budgets are given in
Specification_, section "Port budgets".

Each view is then read back once with the tool that would use it, and a level whose read-back fails
gets no ``MANIFEST.txt``. The logs are in ``build/handoff/logs/LEVEL/``.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - views
     - tool
     - what must hold
   * - LEF and Liberty
     - OpenROAD
     - both read; the macro has an outline, signal pins and supply pins; every Liberty file holds the
       cell with the LEF's signal pins and nothing else but its supply pins
   * - netlist, SPEF, SDC
     - OpenSTA
     - the netlist links; every driver with a load is in the SPEF; each mode's SDC reads, and
       ``report_checks`` gives setup and hold paths at SS
   * - netlist with supply pins
     - OpenSTA
     - it links with the same instances as the plain netlist and adds the supply ports
   * - GDS
     - KLayout
     - one top cell of the level's name, whose die area matches the LEF's outline, and one label for
       each LEF pin
   * - PLL model
     - Icarus
     - ``gardena_pll.v`` compiles with its control package

``make handoff-test`` runs the read-back on a small block in ``tests/cases/`` and shows that a truncated
LEF and a GDS narrower than its LEF both fail.

The partition's hand-off has been built from its routed database of the rebuild at commit 2873118, and
every read-back check passed. The top's hand-off has not been built, since no top database was built
from this checkout.

What is not signed off
----------------------

The link partition is signed off on the RTL that this package holds (run r36). The assembled router is
not. Each open item of the top stands in ``signoff/pending`` with its figure. They cover setup and hold
at the top, slew, clock skew at the ports, timing and skew across both levels, and the unbounded wire
from the PLL's ``LOCK`` to its synchronizer. The top's views are handed off from its best routed
database, after the ECO and fix stages, and you should treat their timing as not signed off until
``signoff/pending`` is empty.

.. _Specification: spec.html
.. _Interface: interface.html
