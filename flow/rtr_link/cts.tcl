# rtr_link clock tree

# The tree ends in one level of leaf drivers, each within a few microns of its registers: a clock
# gate for gated registers, a buffer for free registers, the SRAMs and the forwarded clock. The
# tree builder then balances only the leaf drivers' inputs on the clk net. Left to itself it put
# each gate's branch below the gate and balanced neither the branches against each other nor
# against the free registers, which spread the arrivals over 164 to 191 ps at SS (run r08).
set leaf_group_size 18
set leaf_gate ICGx2_ASAP7_75t_R
set leaf_buffer BUFx4_ASAP7_75t_R
set sram_buffer BUFx8_ASAP7_75t_L

# Return the center of an instance in database units
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split sinks {iterm x y} into groups of at most size, halving along the longer side each time
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sorted $half end] $size]]
}

# Return the mean point of a group of sinks
proc group_center {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set count [llength $sinks]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]]
}

# Place a leaf driver at a point and move a group of sinks onto a net of its own
proc drive_group {driver output_pin net_name sinks} {
  global block
  $driver setLocation {*}[group_center $sinks]
  $driver setPlacementStatus PLACED
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $net setSigType CLOCK
  [$driver findITerm $output_pin] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Take the SRAMs off the clock
set clock_net [$block findNet clk]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend sram_pins [$inst getName] $iterm
  }
}

# Give each SRAM a leaf buffer beside its clock pins
set index 0
dict for {sram_name iterms} $sram_pins {
  set sinks {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] clkbuf_sram_$index]
  [$buffer findITerm A] connect $clock_net
  drive_group $buffer Y clknet_sram_$index $sinks
  incr index
}
puts "leaf drivers: $index SRAM buffers"

# Split each clock gate's registers into local groups, one gate a group
# A copy of a gate shares its enables and clock, so the registers see the same gated clock.
set gates 0
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster [[ord::get_db] findMaster $leaf_gate]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[inst_center [$iterm getInst]]]
    }
  }
  set groups [split_sinks $sinks $leaf_group_size]
  drive_group $gate GCLK [$gated_net getName] [lindex $groups 0]
  set copy 1
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$copy]
    foreach pin_name {CLK ENA SE} {
      [$clone findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
    }
    drive_group $clone GCLK [$gated_net getName]_clone$copy $group
    incr copy
    incr gate_copies
  }
  incr gates
}
puts "leaf drivers: $gates clock gates, $gate_copies copies"

# Group the free registers under leaf buffers
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend sinks [list $iterm {*}[inst_center $inst]]
  }
}
set index 0
foreach group [split_sinks $sinks $leaf_group_size] {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] clkbuf_regs_$index]
  [$buffer findITerm A] connect $clock_net
  drive_group $buffer Y clknet_regs_$index $group
  incr index
}
puts "leaf drivers: $index register buffers over [llength $sinks] registers"

# Reorder the scan chains along the leaves
source flow/scan.tcl
scan_reorder_by_clock

# Legalize the leaf drivers before the tree is built over them
detailed_placement -max_displacement $max_displacement

# Build the tree over the leaf drivers
# The tree's buffers are SLVT, which takes about a quarter off the insertion delay at SS and with
# it the share of the 5% OCV derate that the clock paths carry.
clock_tree_synthesis -clk_nets clk -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25
repair_clock_nets

# Size each leaf driver so that its registers' mean clock arrival comes nearest the median
# The gates' and buffers' delays follow their loads, which range from 8 to 18 registers and an
# SRAM's two pins, so one size a kind left the groups up to 70 ps apart at SS.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_sizes {
  ICG {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_R ICGx3_ASAP7_75t_L
    ICGx5_ASAP7_75t_R ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
    ICGx5_ASAP7_75t_SL}
  BUF {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_L
    BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL}
}

# List the leaf drivers with the STA pins of their sinks
proc leaf_sink_pins {driver output_pin} {
  set pins {}
  foreach iterm [[[$driver findITerm $output_pin] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Return the mean clock arrival over some pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set leaf_drivers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend leaf_drivers [list $inst ICG [leaf_sink_pins $inst GCLK]]
  } elseif {[regexp {^clkbuf_(regs|sram)_} $name]} {
    lappend leaf_drivers [list $inst BUF [leaf_sink_pins $inst Y]]
  }
}
set arrivals [lmap driver $leaf_drivers {mean_arrival [lindex $driver 2]}]
set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
puts [format "leaf drivers: %d, mean arrivals %.1f to %.1f ps, target %.1f ps" [llength $leaf_drivers] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

# Try every size of each driver, twice over, since a driver's input loads its neighbours' buffer
foreach pass {1 2} {
  foreach driver $leaf_drivers {
    lassign $driver inst kind pins
    set best_master [$inst getMaster]
    set best_error 1e30
    foreach master_name [dict get $leaf_sizes $kind] {
      $inst swapMaster [[ord::get_db] findMaster $master_name]
      set error [expr {abs([mean_arrival $pins] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best_master [$inst getMaster]
      }
    }
    $inst swapMaster $best_master
  }
  set arrivals [lmap driver $leaf_drivers {mean_arrival [lindex $driver 2]}]
  puts [format "leaf drivers sized, pass %d: mean arrivals %.1f to %.1f ps" $pass \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
