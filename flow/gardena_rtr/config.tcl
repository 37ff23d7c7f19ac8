# gardena_rtr settings

# Design
set top_module gardena_rtr

# Floorplan
set max_routing_layer M7
set supply_pin_layer M9

# Placement
# The PLL's lock output is asynchronous and has no timing arc, so the first stage of its
# synchronizer has no path to time. The wire to it is unbounded and listed as open.
set asynchronous_endpoints {u_spine.u_reset.u_lock_sync.stage1_reg/D}
# Routability mode is left off. With it, and with the row guides that the floorplan once had,
# the placer diverged (GPL-0307); it has not been tried since those guides were removed.
set place_modes {-timing_driven}
set buffer_ports 1
set place_density 0.55
set density_margin 0.06
# Setup repair sizes the drivers of the allocator loop's long wires. It adds about 5 to 14 minutes
# to placement.
set setup_repair 1
# Placement's repair buffers nets of more fanout than this. Without the cap one BUFx24 drove 71 loads
# of the node's eject decode across the configuration receiver, and its wire took 197.7 ps at global
# route (run r31); with it placement read setup -12.5 ps and TNS -14.3 ps against -23.8 and -37.3.
set max_fanout 24
set max_displacement {60 60}
# The allocator's inputs 0 and 1 (the x links) are bound to the allocator's core during global
# placement (flow/place_bound.tcl). Left free, their registers sat 80 to 110 um up the spine, beside
# the x partitions, 200 um from the output stages in their one-cycle loop: after the ECO stage the
# worst path ran from an output's masked_reg to input 0's filled_reg, with 320 ps of it in the last
# 200 um of wire, and all but one of the 30 missing endpoints were input 0's (run r34). The box is
# where the output stages lie. Global placement counts 1,374 um2 of fixed cells against any region
# of this design, whatever its size, so the box holds them and the unit's 585 um2 (843 um2 with the
# placer's padding) at 58%. In placement trials of run r35, a box of 4,587 um2 over the spine's middle
# for the whole allocator was refused (GPL-0301, over 100%), and one of 9,035 um2 did not converge
# (overflow near 0.73 after 1,330 iterations).
set place_bounds {{alloc_x {^u_spine\.u_alloc\.g_input\\?\[[01]\\?\]} 128.0 262.0 183.0 332.0}}
set own_scan_chains 4

# Clock tree and repair
set setup_margin 10
set hold_margin 6
# Setup repair waits for global route, where the parasitics are closer to the routed ones. Repair
# after the tree ran for over an hour at the top without finishing, most of it in hold repair
# endpoint by endpoint (run r09).
set cts_setup_repair 0
# Shift-mode hold repair gives paths into a partition this much more hold, in ps
set partition_hold_allowance 25

# Global routing
set grt_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
