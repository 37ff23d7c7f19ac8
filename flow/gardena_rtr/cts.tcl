# gardena_rtr clock tree

# Find the core clock net at the PLL
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pll [lindex [instances_of gardena_pll] 0]
set root_net [[$pll findITerm CLKOUT] getNet]
set root_name [$root_net getName]

# Find the spine's centre line and each row's centre
set row_centre {}
set spine_left 0
set spine_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {![regexp {^u_link_([xyzt])([pn])$} [$inst getName] -> row sign]} {
    continue
  }
  set box [$inst getBBox]
  dict set row_centre $row [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$sign eq "n"} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set spine_x [expr {($spine_left + $spine_right) / 2}]
set pll_top [[$pll getBBox] yMax]

# Place a buffer of the trunk and give it a net to drive
proc trunk_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Build the trunk up the spine
# The root stands just north of the PLL's keep-out. The trunk branches once in the middle of the
# four rows and once between each pair, so every tap sees the same length of wire and the same
# buffers.
set buffer BUFx24_ASAP7_75t_L
set keepout [expr {int(6.0 * $dbu)}]
set y_x [dict get $row_centre x]
set y_y [dict get $row_centre y]
set y_z [dict get $row_centre z]
set y_t [dict get $row_centre t]
set root_out [trunk_buffer clk_trunk_root $buffer $spine_x [expr {$pll_top + $keepout}] $root_net]
set middle_out [trunk_buffer clk_trunk_middle $buffer $spine_x [expr {($y_y + $y_z) / 2}] $root_out]
set south_out [trunk_buffer clk_trunk_south $buffer $spine_x [expr {($y_x + $y_y) / 2}] $middle_out]
set north_out [trunk_buffer clk_trunk_north $buffer $spine_x [expr {($y_z + $y_t) / 2}] $middle_out]
set tap_nets {}
foreach row {x y z t} parent [list $south_out $south_out $north_out $north_out] {
  dict set tap_nets $row [trunk_buffer clk_tap_$row $buffer $spine_x [dict get $row_centre $row] $parent]
}

# Give each row's spine registers a root of their own beside the tap
# The partitions' clock pins hang on the tap itself. The spine's registers and clock gates go to the
# root of the row whose centre is nearest, so that a delay can be set between them below.
set spine_nets {}
foreach row {x y z t} {
  set tap [$block findInst clk_tap_$row]
  lassign [$tap getLocation] x y
  dict set spine_nets $row [trunk_buffer clk_spine_$row BUFx12f_ASAP7_75t_L [expr {$x + 4 * $dbu}] $y \
    [dict get $tap_nets $row]]
}
set moved {x 0 y 0 z 0 t 0}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [string match clk_trunk_* [$inst getName]]} {
    continue
  }
  if {[regexp {^u_link_([xyzt])[pn]$} [$inst getName] -> row]} {
    set target [dict get $tap_nets $row]
  } else {
    set y [lindex [$inst getLocation] 1]
    set row x
    foreach other {y z t} {
      if {abs($y - [dict get $row_centre $other]) < abs($y - [dict get $row_centre $row])} {
        set row $other
      }
    }
    set target [dict get $spine_nets $row]
  }
  $iterm disconnect
  $iterm connect $target
  dict incr moved $row
}
dict for {row count} $moved {
  puts "clock tap $row: $count sinks"
}

# Let new cells that stand in the node guide join it
# The placer keeps every cell that is not a member out of a guide, so a clock or repair buffer
# placed among the node units would otherwise be pushed out of the spine.
proc join_node_guide {} {
  set block [ord::get_db_block]
  set group [$block findGroup node]
  if {$group eq "NULL"} {
    return
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}

# Keep the trunk where it stands
join_node_guide
detailed_placement -max_displacement $max_displacement
foreach name {clk_trunk_root clk_trunk_middle clk_trunk_south clk_trunk_north} {
  [$block findInst $name] setPlacementStatus FIRM
}
foreach row {x y z t} {
  [$block findInst clk_tap_$row] setPlacementStatus FIRM
}

# Build a tree below each spine root and below each clock gate
# A gated net left off the builder's list gets no tree. The builder splits its list at spaces and
# reads the brackets of escaped names as patterns, so each gated net takes a plain name first.
set clock_nets [dict values $spine_nets]
set gated 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    $net rename clk_gated_[incr gated]
    lappend clock_nets $net
  }
}
set clock_net_names {}
foreach net $clock_nets {
  lappend clock_net_names [$net getName]
}
clock_tree_synthesis -clk_nets $clock_net_names -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30
repair_clock_nets
join_node_guide

# Latest rising arrival at a pin over the loaded corners, in ps
proc rise_arrival {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest -1e-9
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [sta::time_sta_ui $latest]
}

# Read the partition's own insertion delay at SS from its timing view
set view [open build/rtr_link/views/rtr_link_ss.lib]
set view_text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $view_text -> insertion]} {
  error "cts: no max_clock_tree_path in the partition's SS view"
}
puts [format "partition insertion at SS: %.1f ps" $insertion]

# Find the row whose spine root clocks a register, through the tree's buffers and clock gates
proc spine_row {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set source [$driver getInst]
    if {[regexp {^clk_spine_([xyzt])$} [$source getName] -> row]} {
      return $row
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
      set net [[$source getFirstInput] getNet]
    } else {
      break
    }
  }
  return ""
}

# List each row's spine registers, gated ones included
set spine_sinks {x {} y {} z {} t {}}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [set row [spine_row $inst]] ne ""} {
    dict lappend spine_sinks $row "[$inst getName]/CLK"
  }
}
dict for {row pins} $spine_sinks {
  puts "row $row: [llength $pins] spine registers"
}

# Delay each row's spine root until its registers meet the partitions' registers
# The spine's registers are timed against the partitions' at every boundary, so they are set to
# arrive with the partitions' own registers on average: the tap's arrival at the clock pins plus the
# partition's insertion delay. Each pass adds buffers to a chain ahead of the spine root, or takes
# some off, by the step that the chain's buffers measure.
set_propagated_clock [all_clocks]
set step_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set step 25.0
set delays 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach row {x y z t} {
    set partition [expr {[rise_arrival u_link_${row}p/clk] + $insertion}]
    set total 0.0
    foreach pin [dict get $spine_sinks $row] {
      set total [expr {$total + [rise_arrival $pin]}]
    }
    set spine [expr {$total / max(1, [llength [dict get $spine_sinks $row]])}]
    set count [expr {int(round(($partition - $spine) / $step))}]
    puts [format "row %s: partitions %.1f ps, spine registers %.1f ps, %+d delay buffers" $row $partition $spine $count]
    set root [$block findInst clk_spine_$row]
    lassign [$root getLocation] x y
    set input [$root findITerm A]
    for {set index 0} {$index < $count} {incr index} {
      set name clk_delay_[incr delays]
      set buffer [odb::dbInst_create $block $step_master $name]
      $buffer setLocation $x [expr {$y + 270}]
      $buffer setPlacementStatus PLACED
      set feed [$input getNet]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
    }
    for {set index 0} {$index > $count} {incr index -1} {
      set net [$input getNet]
      set buffer [[$net getFirstOutput] getInst]
      if {![string match clk_delay_* [$buffer getName]]} {
        break
      }
      set feed [[$buffer findITerm A] getNet]
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  join_node_guide
  detailed_placement -max_displacement $max_displacement
}

# Route the trunk at double width and spacing
create_ndr -name trunk -spacing {M4:M7 *2} -width {M4:M7 *2}
foreach net [list $root_net $root_out $middle_out $south_out $north_out {*}[dict values $tap_nets]] {
  assign_ndr -ndr trunk -net [$net getName]
}
