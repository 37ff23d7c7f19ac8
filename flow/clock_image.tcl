# Clock network edges

set level $::env(LEVEL)
set stage $::env(STAGE)
set build build/$level
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return whether an instance passes the clock on: a buffer, an inverter or a clock gate
proc passes_clock {inst} {
  return [regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName]]
}

# Return the clock input and output of a buffer or gate
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Start from the clock nets
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] $net
  }
}
puts "clock image: [dict size $clock_nets] nets of type CLOCK in $build/$stage.odb"

# Add the nets up to the source and down through every buffer and gate
set todo [dict values $clock_nets]
while {[llength $todo]} {
  set net [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  set neighbours {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [passes_clock [$driver getInst]]} {
    set input [clock_input [$driver getInst]]
    if {$input ne "NULL"} {
      lappend neighbours [$input getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [passes_clock [$iterm getInst]] && [clock_input [$iterm getInst]] eq $iterm} {
      lappend neighbours [[clock_output [$iterm getInst]] getNet]
    }
  }
  foreach next $neighbours {
    if {$next ne "NULL" && ![dict exists $clock_nets [$next getName]]} {
      dict set clock_nets [$next getName] $next
      lappend todo $next
    }
  }
}
puts "clock image: [dict size $clock_nets] nets reachable through buffers and clock gates"

# Return the depth of a net's driver from the root, counting buffers and gates
proc driver_depth {net} {
  global clock_nets depths
  set name [$net getName]
  if {[dict exists $depths $name]} {
    return [dict get $depths $name]
  }
  dict set depths $name 0
  set depth 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [passes_clock [$driver getInst]]} {
    set input [clock_input [$driver getInst]]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [dict exists $clock_nets [[$input getNet] getName]]} {
      set depth [expr {[driver_depth [$input getNet]] + 1}]
    }
  }
  dict set depths $name $depth
  return $depth
}

# Return the centre of a pin in microns
proc iterm_point {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc bterm_point {bterm} {
  global dbu
  set box [$bterm getBBox]
  return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc box_microns {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Write the die and the macro and partition outlines
set out_name $build/${stage}_clock.txt
set out [open $out_name w]
puts $out "die [box_microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "block [$inst getName] [box_microns [$inst getBBox]]"
  }
}

# Write each edge from driver to load, marking the loads that end the tree
# Registers are drawn apart from the tree, and macros, partitions and ports with it.
set depths {}
set edges 0
set max_depth 0
dict for {name net} $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set from [iterm_point $driver]
  } elseif {[llength [$net getBTerms]]} {
    set from [bterm_point [lindex [$net getBTerms] 0]]
  } else {
    continue
  }
  set depth [driver_depth $net]
  set max_depth [expr {max($max_depth, $depth)}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [expr {[passes_clock $inst] ? "tree" : ([[$inst getMaster] isBlock] ? "sink" : "register")}]
    puts $out "edge $depth $kind $from [iterm_point $iterm]"
    incr edges
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      puts $out "edge $depth sink $from [bterm_point $bterm]"
      incr edges
    }
  }
}
close $out
puts "clock image: $edges edges, driver depth up to $max_depth, written to $out_name"
