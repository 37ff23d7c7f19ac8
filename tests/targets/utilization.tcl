# Partition utilization target

source [file join [file dirname [info script]] level.tcl]

# The specification's floorplan defines utilization as standard cells with scan flops, taps and
# macros over the core, after global placement and before the clock tree and repair, which is the
# figure of the database after scan insertion, since global placement adds no cell. The 3 point
# tolerance is the one that the floorplan check holds the placed partition to. A routed database
# in ROUTED is measured the same way and reported beside it, not judged.
set target 52.0
set tolerance 3.0

# Return the share of the core that cells, taps and macros take, in percent
proc core_share {block} {
  if {[$block getName] ne "rtr_link"} {
    error "the design is [$block getName], not rtr_link"
  }

  # Sum the area of every cell but fillers and decaps
  set core [$block getCoreArea]
  set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  if {$core_area <= 0} {
    error "the core has no area"
  }
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$cells == 0} {
    error "the design holds no standard cell"
  }
  puts [format "core %.1f um2; %d cells and taps, %.1f um2; %d macros, %.1f um2" \
    $core_area $cells $cell_area $macros $macro_area]
  return [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}

run_check utilization {
  set percent [core_share [open_level [input DESIGN]]]
  set text [format "%.1f%% of the core (target %.0f%%, within %.0f points)" $percent $target $tolerance]

  # Add the routed figure
  if {[info exists ::env(ROUTED)] && $::env(ROUTED) ne ""} {
    append text [format "; routed %.1f%%" [core_share [open_level $::env(ROUTED)]]]
  }
  report [expr {abs($percent - $target) <= $tolerance ? "PASS" : "FAIL"}] utilization $text
}
