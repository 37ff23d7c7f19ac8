# Shift-mode hold

# Repair hold in shift mode on the built tree
# The functional constraints leave two kinds of path untimed for hold that shift mode times. The
# reference domain, clocked straight from test_clk in test mode, feeds the core domain's
# synchronizers about 600 ps ahead of the core tree (-647 ps at SS, run r27). The link inputs meet
# the partitions' align registers with a minimum input delay of 0 against the test clock.
source flow/common.tcl
read_db $build/5_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_models
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]

# Let repair use the delay cells, which the platform bars with every weak cell
# Each gives about three buffers' delay, and the paths here are short single loads.
unset_dont_use [get_lib_cells HB*xp*_ASAP7*]
estimate_parasitics -placement
report_checks -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $reports/shift_hold_before.txt
write_slack_summary $reports/shift_hold_before_summary.txt

# Widen the hold window at the partitions' clock pins
# Flat timing read hold at the partitions' link inputs up to 21.6 ps worse at FF than the top read it
# through the partition's timing view (run r27), so paths captured in a partition keep that much more.
set partition_clocks [get_pins -of_objects [get_cells -filter "ref_name == rtr_link" *] -filter "name == clk"]
set_clock_uncertainty -hold [expr {8.0 + $partition_hold_allowance}] $partition_clocks

# Repair, and keep the new buffers through the functional stages that follow
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 10
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
puts "shift hold: $added buffers, kept from functional repair"

# Legalize
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_checks -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $reports/shift_hold_after.txt
write_slack_summary $reports/shift_hold_after_summary.txt
write_db $build/5_cts.odb
