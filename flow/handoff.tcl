# Hand-off netlists and top views

# Leave the clock ports undriven, since a timing view would count that driver into every arc
set ::abstract_views 1
source flow/common.tcl
set corner $::env(CORNER)
set out $::env(OUT_DIR)
read_db $::env(DATABASE)

# Write the netlists once, from the slow session
if {$corner eq "ss"} {
  write_verilog $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_pg.v
  puts "handoff: wrote $out/$level.v and $out/${level}_pg.v"
}

# Write the top's abstract and this corner's timing view
# The partition's views come from make abstract, on the same database.
if {$level eq "gardena_rtr"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "handoff: wrote $out/$level.lef"
  }
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
  puts "handoff: wrote $out/${level}_$corner.lib"
}
