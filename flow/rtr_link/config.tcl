# rtr_link settings

# Synthesis
set top_module rtr_link
set black_box_modules {}
set clock_period_ps 1000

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
