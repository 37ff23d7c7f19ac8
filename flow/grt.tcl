# Global routing

source flow/common.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_models
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]
set test_ports [get_ports {test_mode scan_en}]

# Derate each layer's capacity
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose

# Repair with global route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/grt_setup_before_repair.txt
write_slack_summary $reports/grt_before_repair.txt
if {[info exists macro_hold_allowance]} {
  widen_macro_hold $macro_hold_allowance
}
unset_case_analysis $test_ports

# Take this stage's settings
# The slew margin, the share of violating endpoints that setup repair works through, the most
# iterations it may take (0 for no limit), and whether it ends with its last-gasp sizing pass, which
# visits every violating endpoint whatever the share. A level may set them in flow/LEVEL/grt.tcl,
# which holds its settings for this stage alone.
# The 10% slew margin covers sign-off's view of the same nets: the clock gates' enable nets, fanned
# out to the gates' copies, slewed 324.7 ps against the 320 ps limit there (run r28, first pass).
set grt_slew_margin 10
set grt_repair_tns 100
set grt_repair_iterations 0
set grt_last_gasp 1
if {[file exists flow/$level/grt.tcl]} {
  source flow/$level/grt.tcl
}

repair_design -slew_margin $grt_slew_margin -cap_margin 10
if {![info exists grt_setup_repair] || $grt_setup_repair} {
  set limit [expr {$grt_repair_iterations > 0 ? [list -max_iterations $grt_repair_iterations] : {}}]
  if {!$grt_last_gasp} {
    lappend limit -skip_last_gasp
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns $grt_repair_tns {*}$limit
}
if {![info exists grt_hold_repair] || $grt_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40
}
set_case_analysis 0 $test_ports

# Route the repaired nets again
global_route -start_incremental
global_connect
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# Repair antennas with diodes
repair_antennas -iterations 5
check_placement -verbose

# Report timing at both corners
estimate_parasitics -global_routing
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/grt_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.txt
write_slack_summary $reports/grt_summary.txt
report_design_area

write_db $build/6_grt.odb
