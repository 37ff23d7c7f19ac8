# Flat timing and clock skew across both levels

source [file join [file dirname [info script]] flat.tcl]

set skew_limit 100e-12
set forwarded_limit 30e-12

# The core clock, which must start at the PLL's output
proc core_clock {} {
  set clock [get_clocks -quiet clk_core]
  if {$clock eq ""} {
    error "the constraints create no clk_core"
  }
  set sources [sta::get_full_name [lindex [get_property $clock sources] 0]]
  if {$sources ne "u_pll/CLKOUT"} {
    error "clk_core starts at $sources, not u_pll/CLKOUT"
  }
  return $clock
}

if {[catch {
  set corner [string toupper [setting CORNER]]
  set mode [setting MODE]
  set checks [split [setting CHECKS timing,skew] ,]
  set work [setting WORK build/targets]
  if {$corner ni {SS FF}} {
    error "CORNER is $corner, not SS or FF"
  }
  set sdc [must_exist [setting SDC constraints/gardena_rtr_$mode.sdc]]
  puts "flat session: corner $corner, mode $mode, constraints $sdc"

  # Read the views of the corner
  suppress_msg 1212
  foreach library [corner_libraries $corner $work] {
    read_liberty $library
  }

  # Read both levels, with their parasitics unless this is a trial
  read_flat_netlists
  if {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"} {
    puts "WARNING: NO_SPEF=1, so no parasitics are read and no wire is timed."
    puts "WARNING: a trial of the script only; its figures are no flat sign-off."
  } else {
    read_flat_parasitics $corner
  }
  constrain_flat $sdc $mode $corner

  # Report slack over the whole router
  if {"timing" in $checks} {
    set boundary [get_pins [lmap name $partitions { string cat $name /* }]]
    puts "[llength $boundary] partition pins"
    foreach {side word} {max setup min hold} {
      set worst [sta::worst_slack_cmd $side]
      set total [sta::total_negative_slack_cmd $side]
      puts "$word: WNS [ps $worst] ps, TNS [ps $total] ps over the router"

      # Judge the paths through the partitions' pins
      set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        error "no $word path runs through a partition pin"
      }
      set missing 0
      set lost 0.0
      foreach end $ends {
        if {[$end slack] < 0} {
          incr missing
          set lost [expr {$lost + [$end slack]}]
        }
      }
      set crossing [ps [[lindex $ends 0] slack]]
      set text "$corner $mode: worst $crossing ps through a partition pin, $missing of [llength $ends] endpoints negative, [ps $lost] ps in all"
      report [expr {$missing ? "FAIL" : "PASS"}] $word $text
      if {$missing} {
        report_checks -through $boundary -path_delay $side -group_path_count 3 -format end
        report_checks -through $boundary -path_delay $side -fields {input_pin} -digits 1
      }
    }
  }

  # Measure the core clock's arrival at every register of both levels
  if {"skew" in $checks} {
    if {$mode ne "func"} {
      report NA skew "skew is judged in func, where clk_core leaves u_pll/CLKOUT"
    } else {
      core_clock
      sta::worst_slack_cmd max
      set early {}
      set late {}
      set middle {}
      set counted {top 0 partitions 0}
      foreach pin [all_registers -clock_pins -clock clk_core] {
        if {[[[$pin instance] cell] name] in $macro_cells} {
          continue
        }
        set vertex [lindex [$pin vertices] 0]
        set edge [active_edge $vertex]
        if {$edge eq ""} {
          continue
        }
        set name [sta::get_full_name $pin]
        set first [clock_arrival $vertex $edge min clk_core]
        set last [clock_arrival $vertex $edge max clk_core]
        if {$first eq "" || $last eq ""} {
          error "clk_core does not reach $name"
        }
        lappend early [list $first $name]
        lappend late [list $last $name]
        lappend middle [expr {($first + $last) / 2}]
        dict incr counted [expr {[lindex [split $name /] 0] in $partitions ? "partitions" : "top"}]
      }
      if {[dict get $counted top] == 0 || [dict get $counted partitions] == 0} {
        error "registers found: [dict get $counted top] at the top, [dict get $counted partitions] in the partitions"
      }
      lassign [lindex [lsort -real -index 0 $early] 0] soonest soonest_pin
      lassign [lindex [lsort -real -decreasing -index 0 $late] 0] latest latest_pin
      puts "registers on clk_core: [dict get $counted top] at the top, [dict get $counted partitions] in the partitions"
      puts "earliest [ps $soonest] ps at $soonest_pin, latest [ps $latest] ps at $latest_pin, from u_pll/CLKOUT with derates"
      set spread [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
      puts "midway between early and late arrivals, as sign-off's clock_skew_ns counts them: [ps $spread] ps"
      set skew [expr {$latest - $soonest}]
      set text "$corner: [ps $skew] ps, latest late arrival less earliest early one (at most [ps $skew_limit] ps)"
      report [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] skew $text
    }
  }

  # Compare each forwarded clock with the registers that launch its port's phits
  if {"forwarded" in $checks} {
    if {$mode ne "func"} {
      report NA forwarded "forwarded clocks are judged in func, where clk_core leaves u_pll/CLKOUT"
    } else {
      set core [core_clock]
      sta::worst_slack_cmd max
      set outputs [get_ports -quiet clk_out_*]
      if {![llength $outputs]} {
        error "the router has no clk_out port"
      }

      # Collect the core clock's register pins
      set core_registers {}
      foreach pin [all_registers -clock_pins -clock clk_core] {
        dict set core_registers [sta::get_full_name $pin] $pin
      }

      set worst 0.0
      set worst_port ""
      foreach output $outputs {
        set port [get_full_name $output]
        set name [string range $port [string length clk_out_] end]
        set pattern [expr {$name eq "node" ? "node_out_phit*" : "link_${name}_tx_phit*"}]
        set data [get_ports -quiet $pattern]
        if {![llength $data]} {
          error "$port has no data ports $pattern"
        }

        # Find the launching registers by fan-in from the data ports
        set middles {}
        foreach start [get_fanin -to $data -startpoints_only -flat] {
          set start_name [sta::get_full_name $start]
          if {![dict exists $core_registers $start_name]} {
            continue
          }
          set vertex [lindex [$start vertices] 0]
          set edge [active_edge $vertex]
          if {$edge eq ""} {
            continue
          }
          set first [clock_arrival $vertex $edge min clk_core ^]
          set last [clock_arrival $vertex $edge max clk_core ^]
          if {$first eq "" || $last eq ""} {
            error "the rising edge of clk_core does not reach $start_name"
          }
          lappend middles [expr {($first + $last) / 2}]
        }
        if {![llength $middles]} {
          error "no register on clk_core launches $pattern"
        }
        set registers [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]

        # Take the pin's edge from its generated clock, or else from clk_core
        # A generated clock stops clk_core's own arrivals at its source pin, but its propagated source
        # latency is the same path from u_pll/CLKOUT with the same derates.
        set pin [sta::get_port_pin $output]
        set pin_clock clk_core
        foreach clock [all_clocks] {
          if {[$clock is_generated] && $pin in [get_property $clock sources]} {
            set pin_clock [get_name $clock]
            if {[$clock period] != [$core period] || [$clock waveform] ne [$core waveform]} {
              error "the clock $pin_clock on $port is not a copy of clk_core"
            }
          }
        }
        set vertex [lindex [$pin vertices] 0]
        set first [clock_arrival $vertex rise min $pin_clock ^]
        set last [clock_arrival $vertex rise max $pin_clock ^]
        if {$first eq "" || $last eq ""} {
          error "the rising edge of clk_core does not reach $port"
        }
        set forwarded [expr {($first + $last) / 2}]

        set difference [expr {$forwarded - $registers}]
        puts "forwarded $port: [ps $difference] ps, [ps $forwarded] ps at the pin less [ps $registers] ps mean over [llength $middles] [expr {[llength $middles] == 1 ? "register" : "registers"}] of $pattern"
        if {abs($difference) >= abs($worst)} {
          set worst $difference
          set worst_port $port
        }
      }
      set text "$corner: worst [ps $worst] ps at $worst_port over [llength $outputs] clk_out ports, pin less mean port register arrival (within [ps $forwarded_limit] ps)"
      report [expr {abs($worst) <= $forwarded_limit ? "PASS" : "FAIL"}] forwarded $text
    }
  }
} message]} {
  report FAIL flat "can't run: $message"
}

if {$failures} {
  puts "TARGET FAIL: flat timing"
  exit 1
}
puts "TARGET PASS: flat timing"
exit 0
