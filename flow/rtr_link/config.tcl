# rtr_link settings

# Design
set top_module rtr_link

# Floorplan
set target_utilization 0.52
set max_routing_layer M6
set supply_pin_layer M6

# Placement
set place_modes {-timing_driven -routability_driven}
set buffer_ports 0
set place_density 0.62
set density_margin 0.06
set setup_repair 1
set max_displacement {30 30}
set own_scan_chains 4

# Clock tree and repair
set setup_margin 10
# Hold repair keeps 12 ps in hand: at 6 ps, 11 SRAM write-data pins missed by up to 2.8 ps at FF
# after extraction (run r13), and flat timing reads hold inside a block a few picoseconds worse.
set hold_margin 12
# The SRAMs' write inputs keep 10 ps more: after routing, wdata_in[59] of u_inbuf.u_data_low missed
# by 0.7 ps at FF with 12 ps of margin at global route (run r28).
set macro_hold_allowance 10

# Global routing
# M2 carries the pin escapes under the rails, so it keeps half its tracks in reserve.
set grt_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
