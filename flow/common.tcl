# Stage setup

set level $::env(LEVEL)
set build build/$level
set reports $build/reports
file mkdir $reports
source flow/$level/config.tcl
set_thread_count $::env(THREADS)

# Read the technology, cells and macros
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
suppress_message STA 1212
if {[info exists ::env(LIB_FILES_FF)]} {
  define_corners ss ff
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(LIB_FILES_FF) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Round a coordinate in microns to a grid, downward
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Set the wire models
# The platform's clock estimate is 51 ohm/um; the clock will run on M5 and above.
proc set_wire_models {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# List the ports that match some patterns, bits in numeric order
proc sorted_ports {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary -unique $names]
}

# List the instances of a master, by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Write setup and hold slack at each corner
proc write_slack_summary {file_name} {
  set summary [open $file_name w]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach side {max min} label {setup hold} {
      puts $summary [format "%-3s %-5s WNS %8.1f ps  TNS %12.1f ps" $name $label \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $summary
  puts [read [open $file_name]]
}

# Give paths that end at a macro's clock pins more hold in repair
# The allowance is added to the specification's 8 ps of hold uncertainty, at those pins only.
proc widen_macro_hold {allowance} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $pins]} {
    set_clock_uncertainty -hold [expr {8.0 + $allowance}] $pins
  }
  puts "macro hold allowance: $allowance ps at [llength $pins] clock pins"
}
