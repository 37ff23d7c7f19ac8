# Hand-off netlist, parasitics and constraints read back

set failures 0

proc report {status item text} {
  puts [format "%-7s %-10s %s" $status $item $text]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

if {[catch {
  set level $::env(LEVEL)
  set mode $::env(MODE)
  suppress_msg 1212

  # Read the slow corner's views
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }

  # Read and link the netlist
  read_verilog $::env(NETLIST)
  link_design $level
  set cells [llength [get_cells *]]
  set nets [llength [get_nets *]]
  report PASS netlist "$::env(NETLIST): $level linked, $cells instances, $nets nets"

  # Read the parasitics with the divider that the file names
  set spef $::env(SPEF_FILE)
  set handle [open $spef]
  set divider ""
  while {[gets $handle line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $handle
  if {$divider eq ""} {
    error "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # Find drivers with loads that the parasitics miss
  # A driver without loads, such as an unused SRAM output, has no net in the SPEF and is left out.
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $listing -> unannotated]} {
    error "report_parasitic_annotation gave no count"
  }
  set bare {}
  foreach name [lrange [split [string trim $listing] "\n"] 1 end] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend bare $name
    }
  }
  set text "$spef: $unannotated unannotated drivers, [llength $bare] of them with loads"
  report [expr {[llength $bare] ? "FAIL" : "PASS"}] parasitics "$text[expr {[llength $bare] ? ", such as [join [lrange $bare 0 3] {, }]" : ""}]"

  # Constrain the mode on the propagated clocks
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  report PASS sdc "$::env(SDC_FILE): [llength [all_clocks]] clocks"

  # Time the mode
  report_checks -path_delay max -digits 1 > $::env(REPORT_FILE)
  report_checks -path_delay min -digits 1 >> $::env(REPORT_FILE)
  set handle [open $::env(REPORT_FILE)]
  set paths [regexp -all {slack \((MET|VIOLATED)\)} [read $handle]]
  close $handle
  if {$paths < 2} {
    error "report_checks gave $paths paths in $::env(REPORT_FILE)"
  }
  set setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
  set hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report PASS timing "$mode: setup slack $setup ps, hold slack $hold ps, paths in $::env(REPORT_FILE)"
} error]} {
  report FAIL session $error
}

puts "handoff_timing: $failures failures"
exit [expr {$failures > 0}]
