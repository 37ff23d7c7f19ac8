# Detailed routing

source flow/common.tcl
read_db $build/6_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_models
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Route in detail
# A level may cap the router's passes in flow/LEVEL/route.tcl, which holds its settings for this
# stage alone; without a cap the router stops after its default of 64.
set route_args [list -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1]
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}
if {[info exists route_end_iteration]} {
  lappend route_args -droute_end_iter $route_end_iteration
}
detailed_route {*}$route_args

# Repair antennas and route the new diodes, at most twice
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/route_antennas.txt
write_db $build/7_route_unfilled.odb

# Fill the rows
# Each gap takes fill of its neighbours' threshold voltage, so all three flavours are offered.
set fill_masters {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Stop on anything left open
if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
report_design_area

write_db $build/7_route.odb
