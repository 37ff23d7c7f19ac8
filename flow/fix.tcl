# Last repairs on the ECO database

source flow/common.tcl
read_db $build/9_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_models
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/9_eco.spef
}
write_slack_summary $reports/fix_before.txt
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Return a cell's outline as a list
proc outline {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Bar vias from M7 to M6 along the partitions' edges, from 0.5 um inside to 0.1 um outside
# The top routes over a partition on M7, and its LEF obstructs M1 to M6 there. The router put a via
# to M6 on the first M7 track inside a partition's edge, 64 nm in, whose M6 landing then shorted to
# the obstruction; it marked the short but did not clear it in 8 passes (run r37's route) nor in 20
# (its ECO). A bar over the whole partition made the router's set-up of V6 take over 20 GB.
#
# Bar M7 too on the tracks 0.5 um inside a block's east and west edges, which run along M7
# The router still kept that via on the first track in one fix run (r38), with the V6 band as a
# third marker, since its M7 wire ran 50 um along the track inside the edge.
set v6 [$tech findLayer V6]
set m7 [$tech findLayer M7]
set inside [ord::microns_to_dbu 0.5]
set outside [ord::microns_to_dbu 0.1]
set barred 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [outline $inst] x0 y0 x1 y1
  foreach band [list \
      [list [expr {$x0 - $outside}] [expr {$y0 - $outside}] [expr {$x0 + $inside}] [expr {$y1 + $outside}]] \
      [list [expr {$x1 - $inside}] [expr {$y0 - $outside}] [expr {$x1 + $outside}] [expr {$y1 + $outside}]] \
      [list [expr {$x0 - $outside}] [expr {$y0 - $outside}] [expr {$x1 + $outside}] [expr {$y0 + $inside}]] \
      [list [expr {$x0 - $outside}] [expr {$y1 - $inside}] [expr {$x1 + $outside}] [expr {$y1 + $outside}]]] {
    odb::dbObstruction_create $block $v6 {*}$band
  }
  odb::dbObstruction_create $block $m7 $x0 $y0 [expr {$x0 + $inside}] $y1
  odb::dbObstruction_create $block $m7 [expr {$x1 - $inside}] $y0 $x1 $y1
  incr barred
}
puts "fix: V6 barred along the edges of $barred macros, M7 along their east and west edges"

# Take out the fill and decap cells
set fill_count 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "fix: removed $fill_count fill cells"

# Record each cell's master, place and nets
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] $nets]
}

# Repair timing on the ECO's extracted parasitics, in both modes
# Sign-off of the ECO database read the same slack as this extraction: setup -26.0 ps and hold
# -3.3 ps at SS (four hold endpoints under 0 at FF, two of them scan hops), and four pins up to
# 30 ps over the 320 ps slew limit at SS.
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
if {[file exists flow/$level/fix.tcl]} {
  source flow/$level/fix.tcl
}

# Clock the named launch registers from the net ahead of their leaf driver
if {[info exists fix_early_registers]} {
  foreach name $fix_early_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "fix: no register $name"
    }
    set clock_pin [$inst findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set upstream [[$leaf_driver findITerm A] getNet]
    set before_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    $clock_pin disconnect
    $clock_pin connect $upstream
    puts [format "fix: %s clocked from %s, %.1f ps before, %.1f ps after" $name [$upstream getName] \
      $before_arrival [get_property [get_pins $name/CLK] arrival_max_rise]]
  }
}

# Delay the clocks of early capture registers, then size cells on the paths that still miss
if {[info exists fix_useful_skew] && $fix_useful_skew} {
  source flow/skew.tcl
  useful_skew $skew_buffer $skew_delay_ss $skew_delay_ff $skew_margin $skew_endpoints $reports/fix_skew.txt
}
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
  -max_iterations 100
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 4 -allow_setup_violations
set_case_analysis 0 $test_ports
global_connect

# Legalize the new and resized cells only
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {10 10}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Collect the nets of changed cells, and the areas around them one site and one row wider
set fix_nets {}
set areas {}
set row [lindex [$block getRows] 0]
set margin_x [[$row getSite] getWidth]
set margin_y [[$row getBBox] dy]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  lassign [outline $inst] x0 y0 x1 y1
  lappend areas [list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y}] [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]]
  foreach net_name [concat $nets [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 3] : {}}]] {
    dict set fix_nets $net_name 1
  }
}
puts "fix: [llength $areas] new, resized, moved or reconnected cells"

# Add the nets of the cells beside them
# The areas go into buckets of 5 um, so that each cell is tested against a few only.
set bucket [ord::microns_to_dbu 5]
set buckets {}
foreach area $areas {
  lassign $area a0 b0 a1 b1
  for {set gx [expr {$a0 / $bucket - 1}]} {$gx <= $a1 / $bucket} {incr gx} {
    for {set gy [expr {$b0 / $bucket - 1}]} {$gy <= $b1 / $bucket} {incr gy} {
      dict lappend buckets $gx,$gy $area
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lassign [outline $inst] x0 y0 x1 y1
  set key [expr {$x0 / $bucket}],[expr {$y0 / $bucket}]
  if {![dict exists $buckets $key]} {
    continue
  }
  foreach area [dict get $buckets $key] {
    lassign $area a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set fix_nets [$net getName] 1
        }
      }
      break
    }
  }
}
puts "fix: $neighbours cells in or beside the changed areas"

# Add the nets that the ECO's router left a marker on
set report [open $reports/eco_drc.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set fix_nets $name 1
    }
  }
}
close $report

# Add every other signal and clock net when the level asks for it (fix_clear_all in flow/LEVEL/fix.tcl)
# As in the ECO stage, the router can stop with DRT-1231 (a pin without an access point) at a pin
# whose net kept its wires; with every wire taken off, each net is routed afresh along its guide.
if {[info exists fix_clear_all] && $fix_clear_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set fix_nets [$net getName] 1
    }
  }
}

# Take the wires off those nets, supplies aside
set cleared 0
foreach name [dict keys $fix_nets] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "fix: no net $name"
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "fix: removed the wires of $cleared nets"
global_route -end_incremental

# Take the non-default rule off the nets that keep their wires until routing is done
# Read back from the database, their wires would show spacing misses that the router's first passes
# cannot repair (flow/eco.tcl).
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend ruled_nets $net $rule
    $net setNonDefaultRule NULL
  }
}

# Route the cleared nets
detailed_route -output_drc $reports/fix_drc.rpt -verbose 1 -droute_end_iter 20
foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}
check_antennas -report_file $reports/fix_antennas.txt

# Fill the rows again
set fill_masters {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "fix: the design has unrouted nets"
}

# Write the views, then extract and report both corners
write_db $build/10_fix.odb
write_def $build/10_fix.def
write_verilog $build/10_fix.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/10_fix.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/10_fix.spef
}
report_checks -path_delay max -sort_by_slack -group_path_count 10 -digits 1 > $reports/fix_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $reports/fix_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/fix_drv.txt
write_slack_summary $reports/fix_summary.txt
