# Hand-off netlist with supply pins read back

proc design_summary {} {
  set instances [lsort [lmap cell [get_cells *] {get_full_name $cell}]]
  set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  return [list $instances $ports]
}

if {[catch {
  set level $::env(LEVEL)
  suppress_msg 1212 198 201
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }

  # Link the plain netlist, then the one with supply pins in its place
  read_verilog $level.v
  link_design $level
  lassign [design_summary] plain_instances plain_ports
  read_verilog ${level}_pg.v
  link_design $level
  lassign [design_summary] instances ports

  # Compare the two
  # The SRAM views have no supply pins, so their VDD and VSS connections are left out when linking.
  set supplies [lmap port $ports {expr {$port in $plain_ports ? [continue] : $port}}]
  set lost [lmap port $plain_ports {expr {$port in $ports ? [continue] : $port}}]
  if {$instances ne $plain_instances} {
    error "${level}_pg.v has [llength $instances] instances and $level.v [llength $plain_instances], or other names"
  }
  if {[llength $lost] > 0 || [llength $supplies] == 0} {
    error "${level}_pg.v adds the ports {$supplies} and lacks {$lost} against $level.v"
  }
  puts [format "%-7s %-10s %s" PASS netlist \
    "${level}_pg.v: [llength $instances] instances as in $level.v, and the supply ports $supplies"]
} error]} {
  puts [format "%-7s %-10s %s" FAIL netlist $error]
  exit 1
}
