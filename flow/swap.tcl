# Threshold-voltage swaps on the routed database

source flow/common.tcl
read_db $build/10_fix.odb
set block [ord::get_db_block]
set db [ord::get_db]
source flow/$level/swap.tcl

# Swap each named cell to a master of the same outline and pins
# Only the threshold voltage may change, so every wire still meets its pin.
foreach {name master_name} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "swap: no instance $name"
  }
  set old_master [$inst getMaster]
  set new_master [$db findMaster $master_name]
  if {$new_master eq "NULL"} {
    error "swap: no master $master_name"
  }
  set old_base [regsub {_ASAP7_75t_[A-Z]+$} [$old_master getName] ""]
  set new_base [regsub {_ASAP7_75t_[A-Z]+$} $master_name ""]
  if {$old_base ne $new_base || [$old_master getWidth] != [$new_master getWidth]
      || [$old_master getHeight] != [$new_master getHeight]} {
    error "swap: $master_name is not [$old_master getName] at another threshold voltage"
  }
  $inst swapMaster $new_master
  puts "swap: $name [$old_master getName] -> $master_name"
}

# Write the views, then extract and report both corners
write_db $build/11_swap.odb
write_def $build/11_swap.def
write_verilog $build/11_swap.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/11_swap.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/11_swap.spef
}
report_check_types -max_slew -max_capacitance -violators > $reports/swap_drv.txt
write_slack_summary $reports/swap_summary.txt
