# Floorplan

source flow/common.tcl

# Read the netlist and constraints
read_verilog $build/1_synth.v
link_design $top_module
read_sdc $::env(SDC_FILE)
set_wire_models
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $reports/check_setup.txt

# Build this level's outline, macros, pins and blockages
source flow/$level/floorplan.tcl

# Insert well taps
# The kit asks for a tap within 30 um; at 25 um every cell sits within 12.5 um of one.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Report the floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set used_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
set report [open $reports/floorplan.txt w]
puts $report [format "die         %.3f x %.3f um" [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $report [format "core        %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $report [format "taps        %d" $taps]
puts $report [format "utilization %.1f %% (cells, taps and macros over the core)" [expr {100.0 * $used_area / $core_area}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "macro       %-40s %-20s %-4s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $report
puts [read [open $reports/floorplan.txt]]

write_db $build/2_floorplan.odb
