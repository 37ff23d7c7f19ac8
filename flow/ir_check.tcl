# Static IR drop at the top

# Stop with a verdict
# Any error, from a missing input to a solve that does not finish, ends the check as a failure.
proc fail {message} {
  puts "FAIL ir_check $message"
  exit 1
}

# Read an input path from the environment
proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
  return $::env($name)
}

if {[catch {
  set start [clock seconds]
  set design [input_file DESIGN]
  set sources_file [input_file SOURCES_FILE]
  set limits_file [input_file LIMITS_FILE]
  set work $::env(WORK)
  file mkdir $work

  # Read the kit, the views and the routed top
  source flow/common.tcl
  puts "ir_check: reading $design"
  read_db $design
  set block [ord::get_db_block]
  read_sdc [input_file SDC_FILE]
  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    puts "ir_check: reading [input_file SPEF_FILE]"
    read_spef $::env(SPEF_FILE)
  }

  # Take the nominal supply from the Liberty
  set liberty [open [lindex $::env(LIB_FILES) 0]]
  set header [read $liberty 20000]
  close $liberty
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> nominal]} {
    error "no nom_voltage in [lindex $::env(LIB_FILES) 0]"
  }
  puts [format "ir_check: nominal supply %.3f V from %s" $nominal [file tail [lindex $::env(LIB_FILES) 0]]]

  # Read the top's share of the drop budget
  set limits [open $limits_file]
  set text [read $limits]
  close $limits
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.eE+-]+)} $text -> limit_percent]} {
    error "no ir_drop_pct in $limits_file"
  }
  set limit_mv [expr {$limit_percent / 100.0 * $nominal * 1000.0}]
  puts [format "ir_check: limit %.2f%% (%.2f mV) from %s" $limit_percent $limit_mv $limits_file]

  # Write the bump feed points of the core nets
  # Every point must lie on an M9 strap of its own net, because psm would move a stray point to the
  # nearest node without a word.
  set sources [open $sources_file]
  set text [read $sources]
  close $sources
  set nets [expr {[info exists ::env(NETS)] && $::env(NETS) ne "" ? $::env(NETS) : {VDD VSS VDDPLL VSSPLL}}]
  set dbu [$block getDbUnitsPerMicron]
  foreach net_name [lsearch -all -inline -regexp $nets {^(VDD|VSS)$}] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name in $design"
    }
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set begin [string first "sources.$net_name =" $text]
    if {$begin < 0} {
      error "no sources.$net_name in $sources_file"
    }
    set list [string range $text $begin [string first "\n\]" $text $begin]]
    set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list]
    if {[llength $points] == 0} {
      error "sources.$net_name in $sources_file is empty"
    }
    set voltage [expr {$net_name eq "VDD" ? $nominal : 0.0}]
    set location [open $work/$net_name.loc w]
    foreach {match layer x y} $points {
      set on_strap 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
          set on_strap 1
          break
        }
      }
      if {$layer ne "M9" || !$on_strap} {
        close $location
        error "$net_name feed point $layer ($x, $y) is on no M9 strap of $net_name"
      }
      puts $location "$x, $y, 0.5, $voltage"
    }
    close $location
    puts "ir_check: $net_name fed at [expr {[llength $points] / 4}] points from $sources_file"
  }

  # Give every layer of the grid a resistance
  # The platform's table stops at M7. The M8 and M9 values are the extraction rules' resistance at
  # minimum width, in the Liberty's units (kohm/um), as the table gives the lower layers.
  set_wire_models
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Load each partition with its signed-off power
  # rtr_link's power in the bench workload at TT, from its sign-off run r26. It includes the SRAMs
  # and is spread over the partition's supply pins, so the drop inside the partition is not seen here.
  set partition_power_mw 36.481
  set partitions [instances_of rtr_link]
  if {[llength $partitions] == 0} {
    error "no rtr_link instance in $design"
  }
  foreach inst $partitions {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_power_mw / 1000.0}]
  }
  puts [format "ir_check: %d rtr_link instances at %.3f mW each" [llength $partitions] $partition_power_mw]

  # Load the PLL on its own supply
  set pll_power_mw 4.0
  set plls [instances_of gardena_pll]
  if {[llength $plls] != 1} {
    error "expected one gardena_pll instance, found [llength $plls]"
  }
  set_pdnsim_inst_power -inst [[lindex $plls 0] getName] -power [expr {$pll_power_mw / 1000.0}]
  puts [format "ir_check: PLL at %.1f mW" $pll_power_mw]

  # Report the top's own cells
  # Their power is the Liberty's at the default activity, as psm takes it from the timer.
  report_power

  # Set the supplies
  foreach net_name {VDD VDDPLL} {
    set_pdnsim_net_voltage -net $net_name -voltage $nominal
  }

  # Analyse each net
  # The PLL's nets have no entry in the feed points; psm feeds them at their pins, which sit on
  # their bump sites.
  set results {}
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name in $design"
    }
    puts "ir_check: analysing $net_name ([expr {[clock seconds] - $start}] s)"
    set voltage_file $work/${net_name}_voltage.csv
    file delete $voltage_file
    if {$net_name in {VDD VSS}} {
      analyze_power_grid -net $net_name -vsrc $work/$net_name.loc -voltage_file $voltage_file
    } else {
      if {[llength [$net getBTerms]] == 0} {
        error "$net_name has no pin to feed it"
      }
      analyze_power_grid -net $net_name -voltage_file $voltage_file
    }

    # Find the worst terminal
    if {![file exists $voltage_file]} {
      error "$net_name: psm wrote no voltages"
    }
    set voltages [open $voltage_file]
    gets $voltages
    set ground [expr {[$net getSigType] eq "GROUND"}]
    set worst -1.0
    set count 0
    while {[gets $voltages line] >= 0} {
      lassign [split $line ,] inst_name term_name layer x y voltage
      set drop [expr {$ground ? $voltage : $nominal - $voltage}]
      if {$drop > $worst} {
        set worst $drop
        set place "$inst_name/$term_name $layer ($x, $y)"
      }
      incr count
    }
    close $voltages
    if {$count == 0} {
      error "$net_name: psm gave no terminal voltage"
    }
    set percent [expr {100.0 * $worst / $nominal}]
    set verdict [expr {$percent <= $limit_percent ? "pass" : "over"}]
    puts [format "ir_check: %-6s worst %.2f mV, %.3f%% at %s, %d terminals, %s" \
      $net_name [expr {$worst * 1000.0}] $percent $place $count $verdict]
    lappend results $net_name $worst $percent $verdict
  }

  # Judge
  set summary {}
  set over 0
  foreach {net_name worst percent verdict} $results {
    lappend summary [format "%s %.2f mV %.3f%%" $net_name [expr {$worst * 1000.0}] $percent]
    if {$verdict eq "over"} {
      incr over
    }
  }
  set elapsed [expr {[clock seconds] - $start}]
  set text [format "%s (limit %.2f%%, %.2f mV), %d s" [join $summary ", "] $limit_percent $limit_mv $elapsed]
  if {$over} {
    fail $text
  }
  puts "PASS ir_check $text"
} message]} {
  fail $message
}
