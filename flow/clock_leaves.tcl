# Clock leaf drivers

# Return the center of an instance in database units
proc leaf_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split sinks {iterm x y} into groups of at most size, halving along the longer side each time
proc leaf_split_sinks {sinks size} {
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
  return [concat [leaf_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [leaf_split_sinks [lrange $sorted $half end] $size]]
}

# Place a leaf driver at the mean point of a group of sinks and move them onto a net of its own
proc leaf_drive_group {driver output_pin net_name sinks} {
  set block [ord::get_db_block]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set count [llength $sinks]
  $driver setLocation [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]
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

# Hang every register and clock gate on a clock net from a leaf driver a few microns away
# Each clock gate takes a local group of its registers, and copies of it take the rest; a copy shares
# the gate's enables and clock, so the registers see the same gated clock. The free registers are
# grouped under leaf buffers named after the prefix.
proc clock_leaves {clock_net prefix group_size gate_master buffer_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gates 0
  set copies 0
  foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    $gate swapMaster [$db findMaster $gate_master]
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach sink [$gated_net getITerms] {
      if {[$sink isInputSignal]} {
        lappend sinks [list $sink {*}[leaf_inst_center [$sink getInst]]]
      }
    }
    set groups [leaf_split_sinks $sinks $group_size]
    leaf_drive_group $gate GCLK [$gated_net getName] [lindex $groups 0]
    set copy 1
    foreach group [lrange $groups 1 end] {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$copy]
      foreach pin_name {CLK ENA SE} {
        [$clone findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
      }
      leaf_drive_group $clone GCLK [$gated_net getName]_clone$copy $group
      incr copy
      incr copies
    }
    incr gates
  }

  set sinks {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $iterm {*}[leaf_inst_center $inst]]
    }
  }
  set index 0
  foreach group [leaf_split_sinks $sinks $group_size] {
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] ${prefix}_$index]
    [$buffer findITerm A] connect $clock_net
    leaf_drive_group $buffer Y clknet_${prefix}_$index $group
    incr index
  }
  puts "clock leaves on [$clock_net getName]: $gates clock gates with $copies copies, $index buffers over [llength $sinks] registers"
}

# Return the mean clock arrival over some pins
proc leaf_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Return a leaf driver's clock input
proc leaf_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Put a delay buffer ahead of a leaf driver's clock input, beside it
proc leaf_delay {inst master_name index} {
  set block [ord::get_db_block]
  set input [leaf_input $inst]
  set feed [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_leaf_delay_$index]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_leaf_delay_$index]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
}

# Return the worst clock slew over some pins, in ps
proc leaf_worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Size each leaf driver so that its registers' mean clock arrival comes nearest a common target
# The gates' and buffers' delays follow their loads, so one size a kind leaves the groups tens of
# picoseconds apart. Every size is tried twice over, since a driver's input loads its neighbours'.
# A size that slews its registers' clock past the limit is passed over, because the clock pins must
# stay under 60 ps at TT, about 92 ps at SS; the limit leaves room for the routed wire. The target is
# the given quantile of the groups' arrivals, and a group that no size brings within the tolerance of
# it is given a delay buffer ahead of its driver and sized again, up to the given number of rounds.
proc size_leaf_drivers {drivers sizes {quantile 0.5} {delay_rounds 0} {tolerance 8.0} {slew_limit 70.0}} {
  set db [ord::get_db]
  set leaves {}
  foreach inst $drivers {
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "ICG" : "BUF"}]
    set output [$inst findITerm [expr {$kind eq "ICG" ? "GCLK" : "Y"}]]
    set pins {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $pins]} {
      lappend leaves [list $inst $kind $pins]
    }
  }
  set arrivals [lmap leaf $leaves {leaf_mean_arrival [lindex $leaf 2]}]
  set sorted [lsort -real $arrivals]
  set target [lindex $sorted [expr {min([llength $sorted] - 1, int($quantile * [llength $sorted]))}]]
  puts [format "leaf drivers: %d, mean arrivals %.1f to %.1f ps, target %.1f ps" [llength $leaves] \
    [lindex $sorted 0] [lindex $sorted end] $target]
  set delays 0
  set round 0
  set todo $leaves
  while {1} {
    foreach pass {1 2} {
      foreach leaf $todo {
        lassign $leaf inst kind pins
        set best_master ""
        set best_error 1e30
        set sharpest_master ""
        set sharpest_slew 1e30
        foreach master_name [dict get $sizes $kind] {
          $inst swapMaster [$db findMaster $master_name]
          set slew [leaf_worst_slew $pins]
          if {$slew < $sharpest_slew} {
            set sharpest_slew $slew
            set sharpest_master [$inst getMaster]
          }
          if {$slew > $slew_limit} {
            continue
          }
          set error [expr {abs([leaf_mean_arrival $pins] - $target)}]
          if {$error < $best_error} {
            set best_error $error
            set best_master [$inst getMaster]
          }
        }
        $inst swapMaster [expr {$best_master ne "" ? $best_master : $sharpest_master}]
      }
    }
    set arrivals [lmap leaf $leaves {leaf_mean_arrival [lindex $leaf 2]}]
    set slews [lmap leaf $leaves {leaf_worst_slew [lindex $leaf 2]}]
    puts [format "leaf drivers sized, round %d: mean arrivals %.1f to %.1f ps, worst slew %.1f ps, %d delay buffers" \
      $round [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews] $delays]
    if {$round >= $delay_rounds} {
      break
    }

    # Delay the groups that stay early
    set todo {}
    foreach leaf $leaves arrival $arrivals {
      if {$arrival < $target - $tolerance} {
        leaf_delay [lindex $leaf 0] BUFx2_ASAP7_75t_R [incr delays]
        lappend todo $leaf
      }
    }
    if {![llength $todo]} {
      break
    }
    incr round
  }
}
