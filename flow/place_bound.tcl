# Placement bounds for global placement
#
# A level may bind a unit's logic to a box while the cells are placed globally, through
# place_bounds in flow/LEVEL/config.tcl: a list of {name pattern x0 y0 x1 y1}, with the box in
# microns. The unit is every cell whose name matches the pattern, a regular expression (its
# registers, since synthesis is flat), and the combinational cells of their fan-in cones, up to the
# next register, macro or port. Global placement keeps the unit inside the box and pushes other cells
# out of it only softly.
# The bound is lifted once global placement ends, so legalization, the tree, repair and the ECO
# see no region, and the cells that they add go where their nets want them.

# Return the cells bound by a pattern: the matching cells and their combinational fan-in cones
# Scan, scan enable and clock inputs are left out, since they are no part of the unit's logic.
proc bound_members {block pattern} {
  set members {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      dict set members [$inst getName] $inst
      lappend queue $inst
    }
  }
  set seeds [llength $queue]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $members [$source getName]] || [$master isBlock] ||
            [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] || [$source isFixed]} {
          continue
        }
        dict set members [$source getName] $source
        lappend queue $source
      }
    }
  }
  return [list $seeds [dict values $members]]
}

# Create a region and a group for each bound, and return them for lift_bounds
proc create_bounds {bounds} {
  set block [ord::get_db_block]
  set created {}
  foreach bound $bounds {
    lassign $bound name pattern x0 y0 x1 y1
    lassign [bound_members $block $pattern] seeds members
    if {$seeds == 0} {
      error "place_bound: $name: no cell matches $pattern"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $members {
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set area [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
    set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "place_bound: %s: %d cells (%d matching %s), %.1f um2 in a box of %.1f um2 (%.0f%%)" \
      $name [llength $members] $seeds $pattern $area $box_area [expr {100.0 * $area / $box_area}]]
    lappend created $region $group
  }
  return $created
}

# Lift the bounds after global placement
proc lift_bounds {created} {
  foreach {region group} $created {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}
