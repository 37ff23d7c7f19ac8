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
proc remove_fill {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  puts "fix: removed $count fill cells"
}

# Record each cell's master, place and nets
proc cell_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] $nets]
  }
  return $records
}

# Legalize the new and resized cells only
proc legalize_changes {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Collect the nets of changed cells and of the cells beside them
# The areas around changed cells are one site and one row wider, and go into buckets of 5 um, so
# that each cell is tested against a few only.
proc changed_nets {before} {
  set block [ord::get_db_block]
  set nets_found {}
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
      dict set nets_found $net_name 1
    }
  }
  puts "fix: [llength $areas] new, resized, moved or reconnected cells"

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
            dict set nets_found [$net getName] 1
          }
        }
        break
      }
    }
  }
  puts "fix: $neighbours cells in or beside the changed areas"
  return $nets_found
}

# Take the wires off some nets, supplies aside, and route them again
# Nets that keep their wires lose their non-default rule until routing is done. Read back from the
# database, their wires would show spacing misses that the router's first passes cannot repair
# (flow/eco.tcl). With fallback set, a router stopped by a pin without an access point (DRT-1231, as
# in the ECO stage) routes every signal and clock net afresh instead.
proc route_nets {net_names drc_report {fallback 0}} {
  set block [ord::get_db_block]
  set cleared 0
  foreach name $net_names {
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

  set ruled_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend ruled_nets $net $rule
      $net setNonDefaultRule NULL
    }
  }
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 20} message]
  foreach {net rule} $ruled_nets {
    $net setNonDefaultRule $rule
  }
  if {$failed} {
    if {!$fallback || $message ne "DRT-1231"} {
      error $message
    }
    puts "fix: a pin had no access point (DRT-1231), so every signal and clock net is routed afresh"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 20
  }
}

# List the nets that a router's report gives a marker on
proc marker_nets {report_file} {
  set names {}
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names $name 1
      }
    }
  }
  close $report
  return [dict keys $names]
}

# Speed up the drivers of signal nets whose slew exceeds a limit
# Mode swap moves a driver to the SLVT cell of the same size, whose outline and pins are the same, so
# its wires stay. Mode upsize takes the next size of the same kind, which must be placed and routed
# again. Either keeps the net and its extracted wires, so the slew that it is judged on is the
# routed one. A driver takes one step a pass, for at most three passes.
proc speed_up_drivers {limit mode} {
  set families {
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    SDFH {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
    DFFHQN {DFFHQNx1 DFFHQNx2 DFFHQNx3}
  }
  set block [ord::get_db_block]
  set changed 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set found 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^(([A-Z]+)x[0-9]+f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size family flavor]
          || ![dict exists $families $family] || [$inst isDoNotTouch]} {
        continue
      }
      set worst 0.0
      foreach iterm [$net getITerms] {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      if {$worst <= $limit} {
        continue
      }
      if {$mode eq "swap"} {
        if {$flavor eq "SL"} {
          continue
        }
        set faster ${size}_ASAP7_75t_SL
      } else {
        set sizes [dict get $families $family]
        set index [lsearch -exact $sizes $size]
        if {$index < 0 || $index == [llength $sizes] - 1} {
          continue
        }
        set faster [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavor
      }
      if {[[ord::get_db] findMaster $faster] eq "NULL"} {
        continue
      }
      puts [format "fix: %s %s -> %s, %.1f ps" [$inst getName] [[$inst getMaster] getName] $faster $worst]
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $faster] 0]
      incr found
      incr changed
    }
    if {$found == 0} {
      break
    }
  }
  return $changed
}

# Fill the rows again and stop on anything left open
proc fill_rows {} {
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
}

# Extract both corners and read the parasitics back
# The extraction runs on a copy of the database in a session of its own, because extract_parasitics
# drops the router's patch wires from the database that it reads. Extracted here, r41's database of
# this stage went to sign-off's routing check with 28,330 Min_Area markers on M2 alone.
proc extract_corners {spef_file} {
  set copy [file rootname $spef_file].odb
  write_db $copy
  exec env ODB_FILE=$copy SPEF_FILE=$spef_file openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    flow/extract.tcl -log $::build/logs/[file tail [file rootname $spef_file]]_extract.log >& /dev/null
  file delete $copy
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef_file
  }
}

remove_fill
set before [cell_records]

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

legalize_changes $before
set fix_nets [changed_nets $before]

# Add the nets that the ECO's router left a marker on
foreach name [marker_nets $reports/eco_drc.rpt] {
  dict set fix_nets $name 1
}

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

# Route those nets and fill the rows
route_nets [dict keys $fix_nets] $reports/fix_drc.rpt
fill_rows
extract_corners $build/10_fix_first.spef
report_check_types -max_slew -max_capacitance -violators > $reports/fix_first_drv.txt

# Repair what the extracted wires still miss of the slew and capacitance limits, and route the marked nets again
# The first round judges slew on the ECO stage's wires, and then routes every net afresh. On the
# database of this stage from the RTL of abd2b11, sign-off read two pins 33 ps over the 320 ps limit
# at SS: the QN of u_spine.g_row[3].u_xbar_row.control_inverted[6]_reg and the input of the slew
# buffer on its net. The same database kept one router marker, an M4 wire of sp_phit[390] against a
# VDD via pad. A second round speeds up the drivers that miss on this extraction, with 5% in hand,
# first by threshold voltage and then by size, and routes only the nets of the cells that moved,
# together with every net that the first round's router left a marker on. The SLVT cell of an SDFHx1
# gives about 14% less output transition at SS than the LVT one at 23 fF, and the next size about
# half. The round buffers no net for slew, since repair_design buffering nets in this stage
# stopped with RSZ-0074 (a net whose global route reached 2 of its 12 pins) in a trial on the
# partition's routed database with a tighter slew limit.
set fix_slew_limit 304
set drv_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set marked [marker_nets $reports/fix_drc.rpt]
puts "fix: $drv_misses slew and capacitance misses and [llength $marked] marked nets after the first round"
if {$drv_misses > 0 || [llength $marked] > 0} {
  remove_fill
  global_route -start_incremental
  puts "fix: [speed_up_drivers $fix_slew_limit swap] drivers swapped to SLVT"
  set before [cell_records]
  puts "fix: [speed_up_drivers $fix_slew_limit upsize] drivers upsized"

  # Repair hold again, since a faster driver can break a scan hop
  # On r41's database of this stage a crossbar flop that the round had made an SDFHx2 in SLVT missed
  # hold by 13.5 ps at FF into the scan input of an allocator register beside it.
  unset_case_analysis $test_ports
  repair_timing -hold -hold_margin 4 -allow_setup_violations
  set_case_analysis 0 $test_ports
  global_connect
  legalize_changes $before
  set second_nets [changed_nets $before]
  foreach name $marked {
    dict set second_nets $name 1
  }
  route_nets [dict keys $second_nets] $reports/fix_second_drc.rpt 1
  fill_rows
  extract_corners $build/10_fix.spef
  puts "fix: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and capacitance misses after the second round"
} else {
  file copy -force $build/10_fix_first.spef $build/10_fix.spef
}
check_antennas -report_file $reports/fix_antennas.txt

# Write the views and report both corners
write_db $build/10_fix.odb
write_def $build/10_fix.def
write_verilog $build/10_fix.v
report_checks -path_delay max -sort_by_slack -group_path_count 10 -digits 1 > $reports/fix_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $reports/fix_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/fix_drv.txt
write_slack_summary $reports/fix_summary.txt
