# Clock tree

source flow/common.tcl
read_db $build/4_place.odb
read_sdc $::env(SDC_FILE)
set_wire_models
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]
set block [ord::get_db_block]

# Size up the clock gates
# Each gate drives its subtree's root buffer. At x1 one gate's output slewed 373 ps and took 220 ps,
# and with the buffer after it its branch arrived 490 ps after the free registers beside it (run r11).
set gates_sized 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> flavor]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_$flavor]
    incr gates_sized
  }
}
puts "clock gates sized up to x4: $gates_sized"

# Build the tree
# The level's own script builds it, since the top's trunk and row taps differ from the partition's tree.
source flow/$level/cts.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt

# Legalize the tree's buffers
detailed_placement -max_displacement $max_displacement

# Read the port budgets again against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_setup_before_repair.txt

# Repair setup, then hold at both corners
# Repair sees the test controls free, so the shift paths get hold buffers too.
if {[info exists macro_hold_allowance]} {
  widen_macro_hold $macro_hold_allowance
}
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
# The 10% margin covers sign-off's view of the same nets: the clock gates' enable nets, fanned out
# to the gates' copies, slewed 324.7 ps against the 320 ps limit there (run r28, first pass).
repair_design -slew_margin 10 -cap_margin 10
if {![info exists cts_setup_repair] || $cts_setup_repair} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {![info exists cts_hold_repair] || $cts_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40
}
set_case_analysis 0 $test_ports

# Legalize
global_connect
if {[info procs join_node_guide] ne ""} {
  join_node_guide
}
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/cts_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
report_clock_skew >> $reports/cts_skew.txt
write_slack_summary $reports/cts_summary.txt
report_design_area

write_db $build/5_cts.odb
