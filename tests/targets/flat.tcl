# Flat session of both levels

set failures 0

proc report {status item text} {
  puts [format "%-7s %-12s %s" $status $item $text]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc must_exist {path} {
  if {![file isfile $path]} {
    error "there is no $path"
  }
  return $path
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set partitions {u_link_xp u_link_xn u_link_yp u_link_yn u_link_zp u_link_zn u_link_tp u_link_tn}
set macro_cells {fakeregfile_128x64 fakeram7_256x32 gardena_pll}

# Name the Liberty views of one corner
# Sign-off reads the same kit files. Its timer also mends the clock gate's falling arc, whose
# condition disables the arc when the gate is held open in shift, so the copy here does too.
proc corner_libraries {corner work} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libraries [must_exist $kit/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date.lib.gz]
    }
    set sequential [must_exist $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    set handle [open $sequential]
    set text [read $handle]
    close $handle
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    file mkdir $work/liberty
    set mended $work/liberty/[file tail $sequential]
    set handle [open $mended w]
    puts -nonewline $handle $text
    close $handle
    lappend libraries $mended
  }
  foreach sram {fakeregfile_128x64 fakeram7_256x32} {
    lappend libraries [must_exist $kit/$sram.lib]
  }
  lappend libraries [must_exist views/gardena_pll_[string tolower $corner].lib]
  return $libraries
}

proc read_parasitics {spef {path ""}} {
  must_exist $spef
  set handle [open $spef]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
}

# The active clock edge of a register's clock pin, or nothing for a clock gate
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# The early or late arrival of a clock's edge at a pin, from the clock's source
# With a source edge (^ or v) given, only that edge of the clock at its source is counted.
proc clock_arrival {vertex edge side clock {source ""}} {
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark] || $name ne $clock} {
      continue
    }
    if {$source ne "" && $mark ne $source} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
  }
  $paths finish
  return $found
}

# Read both levels' netlists and link the partitions as netlists
proc read_flat_netlists {} {
  set top_netlist [must_exist [setting TOP_NETLIST [setting TOP_RUN .]/layout/final.v]]
  set link_netlist [must_exist [setting LINK_NETLIST [setting LINK_RUN .]/layout/final.v]]
  puts "netlists: $link_netlist, $top_netlist"
  read_verilog $link_netlist
  read_verilog $top_netlist
  link_design gardena_rtr
  foreach name $::partitions {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL"} {
      error "there is no instance $name"
    }
    if {[[$instance cell] name] ne "rtr_link" || [$instance is_leaf]} {
      error "$name is not linked to the rtr_link netlist"
    }
  }
  puts "linked gardena_rtr with [llength $::partitions] rtr_link netlists"
}

# Read the parasitics of both levels
proc read_flat_parasitics {corner} {
  set top_run [setting TOP_RUN .]
  set link_run [setting LINK_RUN .]
  read_parasitics $top_run/parasitics/$corner.spef
  foreach name $::partitions {
    read_parasitics $link_run/parasitics/$corner.spef $name
  }
  puts "read $top_run/parasitics/$corner.spef, and $link_run/parasitics/$corner.spef for each partition"

  # Require a wire on every driver with a load; a net that the SPEF misses would be timed with no wire
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach name [lrange [split [string trim $listing] "\n"] 1 end] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [string trim $name]]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend bare [string trim $name]
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $listing]} {
    error "report_parasitic_annotation gave no count"
  }
  set text "[llength $bare] drivers with loads have no parasitics[expr {[llength $bare] ? ", such as [join [lrange $bare 0 3] {, }]" : ""}]"
  report [expr {[llength $bare] ? "FAIL" : "PASS"}] parasitics $text
}

# Constrain the mode, with every clock propagated as at sign-off
proc constrain_flat {sdc mode corner} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}
