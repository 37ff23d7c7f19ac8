# Useful skew for the ECO stage: delay the clock of registers that miss setup and whose clock
# arrives early
#
# A register qualifies when one or two buffers ahead of its clock pin fit all of these:
# - its clock, delayed, arrives no later than the latest register clock in the design, so the
#   spread of arrivals does not grow;
# - the paths that it launches keep the margin after the delay;
# - hold at its data and scan-enable pins keeps the margin after the delay.
# Registers on one clock net that take the same number of buffers share them. After the buffers
# go in, timing is updated, and a group whose registers came out worse at setup, or broke hold or
# their launched paths, loses its buffers again.

# Return the worst slack of one kind over some pins, or a large value when none is constrained
proc skew_worst_slack {pins kind} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A register's data and scan-enable pins, its output pins and its clock pin
# The scan input is left out: a scan hop that loses hold takes a hold buffer of its own in the
# repair that follows, off every functional path.
proc skew_register_pins {cell} {
  set inputs {}
  set outputs {}
  set clock_pin ""
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend outputs $pin
    } elseif {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock_pin $pin
    } elseif {[get_property $pin lib_pin_name] ne "SI"} {
      lappend inputs $pin
    }
  }
  return [list $inputs $outputs $clock_pin]
}

# Take out one inserted buffer: its loads go back to its input net
# remove_buffers is not used, since with an argument that matches nothing it removes every buffer.
proc skew_take_out {buffer_name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL"} {
    error "useful_skew: no buffer $buffer_name to take out"
  }
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
}

# Return 1 if a register is at a port: a data input reaches one of its inputs, or it reaches an output
# The test controls and the asynchronous reset are no data inputs.
proc skew_at_port {cell} {
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    set name [get_property $pin lib_pin_name]
    if {$direction eq "input" && $name ni {CLK SE}} {
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        if {[get_property $start is_port] && [get_full_name $start] ni {test_mode scan_en rst_n test_clk ref_clk}} {
          return 1
        }
      }
    } elseif {$direction eq "output"} {
      foreach end [get_fanout -from $pin -flat -endpoints_only] {
        if {[get_property $end is_port]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Delay the clock of qualifying registers
# buffer_delay and hold_delay are the delays in ps that one buffer is expected to add at the slow and
# the fast corner; margin is the slack in ps left on every side. Hold is screened with the fast
# corner's delay and checked again on updated timing.
proc useful_skew {buffer_cell buffer_delay hold_delay margin max_endpoints report_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  set clock_pins [all_registers -edge_triggered -clock_pins]
  set latest 0
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  puts $report [format "latest register clock %.1f ps" $latest]

  # Registers at the ports keep their clocks: sign-off holds them within 50 ps of their mean arrival,
  # and a register given two buffers for setup (u_spine.node_credit_valid_reg) ended 69.4 ps after
  # it (run r34). They are the registers that a data input reaches through logic, and those that
  # reach an output (skew_at_port).

  # Pick the registers and the number of buffers for each
  set groups {}
  set groups_seen {}
  set setup_before {}
  set picked 0
  # Read the path ends first: property queries on pins can retire the path ends' search data
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $max_endpoints \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  foreach end $ends {
    lassign $end pin slack
    set pin_name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      puts $report [format "%-70s slack %7.1f skipped: a port" $pin_name $slack]
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set inst_name [get_full_name $cell]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      puts $report [format "%-70s slack %7.1f skipped: not a register of this level" $pin_name $slack]
      continue
    }
    if {[dict exists $groups_seen $inst_name]} {
      continue
    }
    if {[skew_at_port $cell]} {
      puts $report [format "%-70s slack %7.1f skipped: a register at a port" $pin_name $slack]
      continue
    }
    lassign [skew_register_pins $cell] inputs outputs clock_pin
    dict set groups_seen $inst_name [list $cell $inst $clock_pin]
    set arrival [get_property $clock_pin arrival_max_rise]
    set launch [skew_worst_slack $outputs slack_max]
    set hold [skew_worst_slack $inputs slack_min]
    set need [expr {$margin - $slack}]
    set count [expr {int(ceil($need / $buffer_delay))}]
    set count [expr {min($count, 2)}]
    while {$count > 0} {
      set delay [expr {$count * $buffer_delay}]
      set hold_loss [expr {$count * $hold_delay}]
      if {$arrival + $delay <= $latest && $launch - $delay >= $margin && $hold - $hold_loss >= $margin} {
        break
      }
      incr count -1
    }
    puts $report [format "%-70s slack %7.1f clock %6.1f launch %7.1f hold %7.1f buffers %d" \
      $inst_name $slack $arrival $launch $hold $count]
    if {$count == 0} {
      continue
    }
    set net [get_nets -of_objects $clock_pin]
    dict lappend groups [list $net $count] $inst_name
    dict set setup_before $inst_name $slack
    incr picked
  }
  puts $report "$picked registers picked in [dict size $groups] groups"
  flush $report

  # Insert the buffers, at the middle of each group's registers
  set inserted {}
  set index 0
  dict for {key names} $groups {
    lassign $key net count
    set loads {}
    set xs 0
    set ys 0
    foreach name $names {
      lassign [dict get $groups_seen $name] cell inst clock_pin
      lappend loads $clock_pin
      set box [$inst getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set location [list [ord::dbu_to_microns [expr {int($xs / [llength $names])}]] \
      [ord::dbu_to_microns [expr {int($ys / [llength $names])}]]]
    set buffers {}
    set feed $net
    for {set stage 0} {$stage < $count} {incr stage} {
      set buffer_name skew_buf_${index}_$stage
      set net_name skew_net_${index}_$stage
      insert_buffer -buffer_cell $buffer_cell -net $feed -load_pins $loads -location $location \
        -buffer_name $buffer_name -net_name $net_name
      # The command may add a number to the names given, so the buffer is found from its loads
      set feed [get_nets -of_objects [lindex $loads 0]]
      set out_net [sta::sta_to_db_net $feed]
      set buffer [[$out_net getFirstOutput] getInst]
      if {![string match skew_buf_* [$buffer getName]]} {
        error "useful_skew: no buffer was inserted ahead of [get_full_name [lindex $loads 0]]"
      }
      $out_net setSigType CLOCK
      lappend buffers [$buffer getName]
    }
    lappend inserted [list $index $names $buffers]
    incr index
  }

  # Check each group on updated timing, and take the buffers out of a group that got worse
  set kept 0
  set removed 0
  foreach group $inserted {
    lassign $group index names buffers
    set bad 0
    foreach name $names {
      lassign [dict get $groups_seen $name] cell inst clock_pin
      lassign [skew_register_pins $cell] inputs outputs
      set setup [skew_worst_slack $inputs slack_max]
      set launch [skew_worst_slack $outputs slack_max]
      set hold [skew_worst_slack $inputs slack_min]
      set arrival [get_property $clock_pin arrival_max_rise]
      puts $report [format "group %d %-64s setup %7.1f clock %6.1f launch %7.1f hold %7.1f" \
        $index $name $setup $arrival $launch $hold]
      if {$setup <= [dict get $setup_before $name] || $launch < $margin / 2.0 || $hold < $margin / 2.0
          || $arrival > $latest} {
        set bad 1
      }
    }
    if {$bad} {
      foreach buffer_name [lreverse $buffers] {
        skew_take_out $buffer_name
      }
      incr removed
    } else {
      incr kept
    }
  }
  puts $report "kept $kept groups, took out $removed"
  close $report
  puts "useful skew: kept $kept groups, took out $removed; see $report_file"
}
