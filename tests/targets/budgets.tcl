# Partition budgets in flat timing

source [file join [file dirname [info script]] flat.tcl]

# Interface groups of the partition's pins
# sp_port_id is tied to a constant at each instance and bounded by set_max_delay, so it has no budget.
set groups {
  {link inputs} input link_rx_phit*
  {link outputs} output link_tx_phit*
  {sp_ inputs} input sp_*
  {sp_ outputs} output sp_*
}
set unbudgeted {sp_port_id*}

# Take the port delays, clock and uncertainty from the partition's constraints as written by write_sdc
# A port with several delays on one side, one for each edge, gets the tightest for the top.
proc read_budgets {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set budgets {delays {} periods {} setup {} hold {}}
  foreach line $lines {
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
      dict set budgets periods $clock [sta::time_ui_sta $period]
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
      dict set budgets $check $clock [sta::time_ui_sta $value]
    } elseif {[regexp {^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{(\S+)\}\]$} $line -> \
      value clock options port]} {
      set time [sta::time_ui_sta $value]
      foreach side {max min} {
        if {[string match "* -$side *" "$options "] || ![regexp { -(max|min)} $options]} {
          set key [list $port $side]
          if {[dict exists $budgets delays $key]} {
            set time [tcl::mathfunc::[expr {$side eq "max" ? "min" : "max"}] $time [lindex [dict get $budgets delays $key] 1]]
          }
          dict set budgets delays $key [list $clock $time]
        }
      }
    }
  }
  return $budgets
}

# The arrivals, or the required times, of one clock's data at a pin, on an absolute time scale
proc data_times {pin side what clock} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "NULL"} {
    return {}
  }
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^](.*)$} [$path tag] -> name rest] || $name ne $clock || [string match "*(clock *" $rest]} {
        continue
      }
      # Leave out the infinite required times of paths that no check ends
      set time [$path $what]
      if {abs($time) < 1.0} {
        lappend times $time
      }
    }
    $paths finish
  }
  return $times
}

# The latest and earliest times that the top sets at one partition pin
# The pin lies on a wire that neither level's SPEF splits. Late times are therefore taken at the
# partition's end of the wire and early times at the top's end, which bounds the pin on both sides.
proc pin_times {pin direction instance clock} {
  set net [$pin net]
  if {$net eq "NULL"} {
    set term [$pin term]
    set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  }
  if {$net eq "NULL"} {
    return {}
  }
  set late {}
  set early {}
  foreach other [sta::net_pins $net] {
    if {!([$other is_leaf] || [$other is_top_level_port])} {
      continue
    }
    set inside [string match "$instance/*" [sta::get_full_name $other]]
    if {$direction eq "input" && $inside && [$other is_load]} {
      lappend late {*}[data_times $other max arrival $clock]
    } elseif {$direction eq "input" && !$inside && [$other is_driver]} {
      lappend early {*}[data_times $other min arrival $clock]
    } elseif {$direction eq "output" && $inside && [$other is_driver]} {
      lappend late {*}[data_times $other max required $clock]
    } elseif {$direction eq "output" && !$inside && [$other is_load]} {
      lappend early {*}[data_times $other min required $clock]
    }
  }
  if {![llength $late] || ![llength $early]} {
    return {}
  }
  if {$direction eq "input"} {
    return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
  }
  return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$early]]
}

set rows {}
set negative 0

if {[catch {
  set corner [string toupper [setting CORNER]]
  set mode [setting MODE]
  set work [setting WORK build/targets]
  if {$corner ni {SS FF}} {
    error "CORNER is $corner, not SS or FF"
  }
  set sdc [must_exist [setting SDC constraints/gardena_rtr_$mode.sdc]]
  set link_sdc [must_exist [setting LINK_SDC constraints/rtr_link_$mode.sdc]]
  puts "budget session: corner $corner, mode $mode, constraints $link_sdc and $sdc"

  # Read the views of the corner
  suppress_msg 1212
  foreach library [corner_libraries $corner $work] {
    read_liberty $library
  }

  # Constrain the partition alone and write out what its constraints set
  # Its clock stays ideal, so that no delay refers to a register of a netlist that is replaced next.
  set link_netlist [must_exist [setting LINK_NETLIST [setting LINK_RUN .]/layout/final.v]]
  read_verilog $link_netlist
  link_design rtr_link
  set ::clock_tree_built 0
  uplevel #0 [list source $link_sdc]
  file mkdir $work
  set written $work/rtr_link_$mode.sdc
  write_sdc -no_timestamp $written
  set budgets [read_budgets $written]
  puts "wrote the partition's constraints to $written"

  # Sort the partition's ports into groups with their budgets
  set members {}
  set clocks {}
  foreach {group direction pattern} $groups {
    set ports {}
    foreach port [get_ports -quiet -filter "direction == $direction" $pattern] {
      if {![string match $unbudgeted [get_full_name $port]]} {
        lappend ports [get_full_name $port]
      }
    }
    if {![llength $ports]} {
      error "rtr_link has no $direction ports $pattern"
    }
    foreach port $ports {
      foreach side {max min} {
        if {![dict exists $budgets delays [list $port $side]]} {
          error "$link_sdc sets no $side $direction delay on $port"
        }
        lappend clocks [lindex [dict get $budgets delays [list $port $side]] 0]
      }
    }
    dict set members $group $ports
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "the budgets count from [llength $clocks] clocks ([join $clocks {, }]), not one"
  }
  set budget_clock [lindex $clocks 0]
  set period [dict get $budgets periods $budget_clock]
  set setup_uncertainty [expr {[dict exists $budgets setup $budget_clock] ? [dict get $budgets setup $budget_clock] : 0.0}]
  set hold_uncertainty [expr {[dict exists $budgets hold $budget_clock] ? [dict get $budgets hold $budget_clock] : 0.0}]
  puts "budgets count from $budget_clock, period [ps $period] ps, uncertainty [ps $setup_uncertainty] ps setup and [ps $hold_uncertainty] ps hold"
  foreach {group direction pattern} $groups {
    set ports [dict get $members $group]
    set port [lindex $ports 0]
    set late [lindex [dict get $budgets delays [list $port max]] 1]
    set early [lindex [dict get $budgets delays [list $port min]] 1]
    puts "$group: [llength $ports] [expr {[llength $ports] == 1 ? "port" : "ports"}], such as $port at [ps $late] ps max and [ps $early] ps min"
  }

  # Time both levels flat with parasitics
  read_flat_netlists
  read_flat_parasitics $corner
  constrain_flat $sdc $mode $corner
  if {[get_clocks -quiet $budget_clock] eq ""} {
    error "the flat constraints create no $budget_clock"
  }
  if {abs([[sta::find_clock $budget_clock] period] - $period) > 1e-15} {
    error "$budget_clock has a period of [ps [[sta::find_clock $budget_clock] period]] ps in the flat constraints, not [ps $period] ps"
  }
  sta::find_requireds

  # Judge each partition against the budgets
  puts "times count from each partition's mean register clock arrival"
  puts "a setup margin is the budget less the top's use, a hold margin the top's use less the budget"
  set worst {setup {} hold {}}
  foreach instance $partitions {

    # Average the clock's arrival at the partition's registers, as the partition's constraints count it
    set middles {}
    foreach pin [all_registers -clock_pins -clock $budget_clock] {
      set name [sta::get_full_name $pin]
      if {![string match "$instance/*" $name] || [[[$pin instance] cell] name] in $macro_cells} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set edge [active_edge $vertex]
      if {$edge eq ""} {
        continue
      }
      set first [clock_arrival $vertex $edge min $budget_clock]
      set last [clock_arrival $vertex $edge max $budget_clock]
      if {$first eq "" || $last eq ""} {
        error "$budget_clock does not reach $name"
      }
      lappend middles [expr {($first + $last) / 2}]
    }
    if {![llength $middles]} {
      error "$budget_clock reaches no register of $instance"
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    puts "$instance: mean register clock arrival [ps $mean] ps over [llength $middles] registers"

    # Compare each group of pins with its budgets
    foreach {group direction pattern} $groups {
      set ports [dict get $members $group]
      set timed 0
      set setup {}
      set hold {}
      foreach port $ports {
        set pin [sta::find_pin $instance/$port]
        if {$pin eq "NULL"} {
          error "$instance has no pin $port"
        }
        set times [pin_times $pin $direction $instance $budget_clock]
        if {![llength $times]} {
          continue
        }
        incr timed
        lassign $times late early
        if {$direction eq "input"} {
          set late_used [expr {$late - $mean}]
          set early_used [expr {$early - $mean}]
        } else {
          set late_used [expr {$period + $mean - $setup_uncertainty - $late}]
          set early_used [expr {$mean + $hold_uncertainty - $early}]
        }
        set late_budget [lindex [dict get $budgets delays [list $port max]] 1]
        set early_budget [lindex [dict get $budgets delays [list $port min]] 1]
        set late_margin [expr {$late_budget - $late_used}]
        set early_margin [expr {$early_used - $early_budget}]
        if {![llength $setup] || $late_margin < [lindex $setup 2]} {
          set setup [list $late_budget $late_used $late_margin]
        }
        if {![llength $hold] || $early_margin < [lindex $hold 2]} {
          set hold [list $early_budget $early_used $early_margin]
        }
      }
      if {!$timed} {
        error "no $budget_clock path is timed through the [llength $ports] $group of $instance"
      }
      lassign $setup setup_budget setup_used setup_margin
      lassign $hold hold_budget hold_used hold_margin
      foreach check {setup hold} margin [list $setup_margin $hold_margin] {
        if {![llength [dict get $worst $check]] || $margin < [lindex [dict get $worst $check] 0]} {
          dict set worst $check [list $margin "$instance $group"]
        }
      }
      lappend rows [list $instance $group "$timed of [llength $ports]" {*}[lmap time [list $setup_budget $setup_used $setup_margin \
        $hold_budget $hold_used $hold_margin] { ps $time }]]
      set negative [expr {$negative + ($setup_margin < 0) + ($hold_margin < 0)}]
      set status [expr {$setup_margin >= 0 && $hold_margin >= 0 ? "PASS" : "FAIL"}]
      report $status $instance "$group, $timed of [llength $ports] pins timed: setup uses [ps $setup_used] of [ps $setup_budget] ps,\
        margin [ps $setup_margin] ps; hold [ps $hold_used] ps against [ps $hold_budget] ps, margin [ps $hold_margin] ps"
    }
  }
  foreach check {setup hold} {
    lassign [dict get $worst $check] margin where
    puts "worst $check margin: [ps $margin] ps at $where"
  }
} message]} {
  report FAIL budgets "can't run: $message"
  set rows {}
  set reason $message
}

# Add this session to the budget table, which the first session starts
if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
  set lines {}
  if {![file exists $::env(TABLE)]} {
    lappend lines ".. Generated by tests/targets/budgets.tcl; make budgets writes it anew." "" \
      "Partition budgets" "=================" "" \
      "Each row compares what the top uses of one interface of one partition instance, in flat timing with" \
      "parasitics, with the budget in the partition's constraints. Times are in ps from the mean clock" \
      "arrival at that instance's registers. For an input the top uses its latest and earliest arrival at" \
      "the pin, and for an output the delay that its required times at the pin leave outside. A setup" \
      "margin is the budget less the top's use, and a hold margin the top's use less the budget." ""
  }
  set title [string trim "[string toupper [lindex [array get ::env CORNER] 1]] [lindex [array get ::env MODE] 1]"]
  lappend lines $title [string repeat - [string length $title]] ""
  if {[info exists reason]} {
    lappend lines "The check could not run: $reason" ""
  } else {
    lappend lines "Flat timing of ``[setting TOP_RUN .]`` and ``[setting LINK_RUN .]`` with ``$sdc``, against ``$link_sdc``." "" \
      ".. list-table::" "   :header-rows: 1" "" "   * - instance"
    foreach heading {interface {pins timed} {setup budget} {setup used} {setup margin} {hold budget} {hold used} {hold margin}} {
      lappend lines "     - $heading"
    }
    foreach row $rows {
      lappend lines "   * - ``[lindex $row 0]``" "     - [string map {sp_ ``sp_``} [lindex $row 1]]"
      foreach cell [lrange $row 2 end] {
        lappend lines "     - $cell"
      }
    }
    set count [expr {2 * [llength $rows]}]
    lappend lines "" [expr {$negative ? "$negative of $count margins are negative." : "All $count margins are at least 0 ps."}] ""
  }
  set handle [open $::env(TABLE) a]
  puts $handle [join $lines "\n"]
  close $handle
  puts "added $title to $::env(TABLE)"
}

if {$failures} {
  puts "TARGET FAIL: partition budgets"
  exit 1
}
puts "TARGET PASS: partition budgets"
exit 0
