# Timing ECO on the routed database

source flow/common.tcl
read_db $build/8_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_models
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/8_final.spef
}
write_slack_summary $reports/eco_before.txt

# Take out the fill and decap cells, which were placed after routing
set block [ord::get_db_block]
set fill_count 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: removed $fill_count fill cells"

# Return a cell's outline as a list
proc outline {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Record each cell's master, place and nets
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] $nets [outline $inst]]
}

# Repair setup, then hold, on the extracted parasitics
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports

# Repair slew, capacitance and fanout first: routed parasitics can put a long net over its limits
# The 10% margin covers sign-off's view of the same nets: after a pass without one, 62 pins stayed
# over the 320 ps slew limit at SS there (run r27).
repair_design -slew_margin 10 -cap_margin 10

# Upsize the drivers that stay over the slew limit on the extracted parasitics
# repair_design judged the nets that it changed on wire load models (EST-0027, no estimate having
# been made), saw no wire, and left 15 pins over the 320 ps slew limit at sign-off: INVx2 cells
# driving 175 um of spine wire into a partition, at 333 ps (run r34). A larger driver of the same
# kind keeps the net and its extracted parasitics, so its slew here is the routed one. Clock nets
# are judged at the same time against a limit of their own: sign-off holds clock slew to 60 ps at
# TT, and three registers on one leaf, whose BUFx6f drives 11 sinks along a partition's edge, read
# 62.9 ps there and 82.1 ps at SS (run r34); this stage has the slow and the fast corner only, so a
# limit at SS stands in. Each driver goes up one size a pass, for at most five passes.
proc eco_upsize {signal_limit clock_limit} {
  set families {
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  }
  set block [ord::get_db_block]
  set upsized 0
  for {set pass 0} {$pass < 5} {incr pass} {
    set found {SIGNAL 0 CLOCK 0}
    foreach net [$block getNets] {
      set kind [$net getSigType]
      if {$kind ni {SIGNAL CLOCK}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^((INV|BUF)x[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size family flavor] ||
          [$inst isDoNotTouch]} {
        continue
      }
      set limit [expr {$kind eq "CLOCK" ? $clock_limit : $signal_limit}]
      set worst 0.0
      foreach iterm [$net getITerms] {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      set sizes [dict get $families $family]
      set index [lsearch -exact $sizes $size]
      if {$worst <= $limit || $index < 0 || $index == [llength $sizes] - 1} {
        continue
      }
      set bigger [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavor
      if {[[ord::get_db] findMaster $bigger] eq "NULL"} {
        continue
      }
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $bigger] 0]
      dict incr found $kind
      incr upsized
    }
    puts "eco: upsizing, pass $pass: [dict get $found SIGNAL] drivers over $signal_limit ps and [dict get $found CLOCK] clock drivers over $clock_limit ps at SS"
    if {[dict get $found SIGNAL] + [dict get $found CLOCK] == 0} {
      break
    }
  }
  return $upsized
}
eco_upsize 288 70
# The share of violating endpoints that setup repair works through, the most iterations it may
# take (0 for no limit), and whether it ends with its last-gasp sizing pass; a level may set them in
# flow/LEVEL/eco.tcl, which holds its settings for this stage alone
# A level may also delay the clocks of early registers that miss setup first (flow/skew.tcl).
set eco_repair_tns 100
set eco_repair_iterations 0
set eco_last_gasp 1
set eco_useful_skew 0

# Give paths from the input ports more hold than the functional repair leaves them
# The ports' constraints refer to the mean clock arrival of the mode, and in shift mode the test
# clock's mean lies later than the core clock's, so a path from a port that the functional repair
# left with a few ps of hold missed it in shift mode at sign-off: scan_in[32] into a node-port
# register's scan input by 14.9 ps at FF (run r34). This stage times the functional mode only, so
# each endpoint of such a path with less than the allowance at either corner gets delay cells
# ahead of its pin, as the shift-hold stage gives them, as long as its setup slack at SS keeps
# three times the added delay. Paths from the partitions' outputs get the same: flat timing of r34's
# ECO database read hold -4.3 ps at SS from u_link_yn/sp_next_len[17]_reg into the allocator, where
# this stage, through the partition's timing view, had left +8.4 ps.
proc port_hold_allowance {allowance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set steps {ff 11.0 ss 22.0}
  set added 0
  set skipped 0
  # The partitions' inputs keep the allowance that the shift-hold stage gave them (flow/shift_hold.tcl).
  set ports [delete_from_list [all_inputs -no_clocks] [get_ports {test_mode scan_en rst_n ref_clk}]]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rtr_link" *] -filter "direction == output"] {
    if {![string match *clk* [get_name $pin]]} {
      lappend ports $pin
    }
  }
  unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_R]
  foreach corner {ff ss} {
    set step [dict get $steps $corner]
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner $corner -from $ports \
                    -slack_max $allowance -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port] || [[[[sta::sta_to_db_pin $endpoint] getInst] getMaster] isBlock]} {
        continue
      }
      lappend ends [get_full_name $endpoint] [get_property $path slack]
    }
    foreach {pin_name slack} $ends {
      set count [expr {int(ceil(($allowance - $slack) / $step))}]
      set pin [get_pins $pin_name]
      set setup [get_property $pin slack_max]
      if {$setup < 3.0 * $count * [dict get $steps ss]} {
        incr skipped
        continue
      }
      set load [sta::sta_to_db_pin $pin]
      lassign [$load getAvgXY] found x y
      if {!$found} {
        error "eco: endpoint $pin_name has no pin shape"
      }
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      for {set index 0} {$index < $count} {incr index} {
        incr added
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -location $location \
          -buffer_name port_hold_$corner$added -net_name port_hold_$corner${added}_net
      }
    }
    puts "eco: hold from ports and partitions at $corner: [expr {[llength $ends] / 2}] endpoints under $allowance ps, $added delay cells in all, $skipped left for setup"
  }
  set_dont_use [get_lib_cells HB1xp67_ASAP7_75t_R]
}

if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}
if {$eco_useful_skew} {
  source flow/skew.tcl
  useful_skew $skew_buffer $skew_delay_ss $skew_delay_ff $skew_margin $skew_endpoints $reports/eco_skew.txt
}
set limit [expr {$eco_repair_iterations > 0 ? [list -max_iterations $eco_repair_iterations] : {}}]
if {!$eco_last_gasp} {
  lappend limit -skip_last_gasp
}
repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns $eco_repair_tns {*}$limit
repair_timing -hold -hold_margin 4 -allow_setup_violations
if {[info exists eco_port_hold_allowance]} {
  port_hold_allowance $eco_port_hold_allowance
}

# Repair slew again for the nets that the hold buffers and resized cells changed
repair_design -slew_margin 10 -cap_margin 10
eco_upsize 288 70
set_case_analysis 0 $test_ports
global_connect

# Legalize the new and resized cells only
# Every other cell is locked, since a cell that moves drags its pins away from their wires.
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

# Collect the changed cells: new, resized, moved or reconnected, and removed ones
set changed_names {}
set areas {}
set nets_to_clear {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 3] eq $now} {
    continue
  }
  lappend changed_names $name
  lappend areas [outline $inst]
  if {[dict exists $before $name]} {
    lappend areas [lindex [dict get $before $name] 4]
    foreach net_name [lindex [dict get $before $name] 3] {
      dict set nets_to_clear $net_name 1
    }
  }
  foreach net_name $nets {
    dict set nets_to_clear $net_name 1
  }
}
set removed 0
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    lappend areas [lindex $record 4]
    foreach net_name [lindex $record 3] {
      dict set nets_to_clear $net_name 1
    }
  }
}
puts "eco: [llength $changed_names] new, resized, moved or reconnected cells, $removed removed"

# Widen each changed area by one site and one row, to reach the cells that abut it in its row and
# the rows above and below
# With the row alone, r35's ECO stopped twice in its detailed route with DRT-1231 (no access point)
# at u_spine.u_node.u_pool.entry_payload[1681]_reg/D, a pin whose net the stage had kept; the
# router stops the session there, so the error cannot be caught and the nets cleared after it.
# The areas go into buckets of 5 um, so that each cell is tested against a few only.
set margin_x [[[lindex [$block getRows] 0] getSite] getWidth]
set margin_y [[lindex [$block getRows] 0] getBBox]
set margin_y [$margin_y dy]
set bucket [ord::microns_to_dbu 5]
set buckets {}
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set box [list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y}] \
    [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]]
  lassign $box x0 y0 x1 y1
  for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
    for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
      dict lappend buckets $gx,$gy $box
    }
  }
}

# Return 1 if a rectangle overlaps one of the widened areas
proc near_change {x0 y0 x1 y1} {
  set bucket $::bucket
  for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
    for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
      if {![dict exists $::buckets $gx,$gy]} {
        continue
      }
      foreach box [dict get $::buckets $gx,$gy] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Add the nets on the pins of neighbouring cells
# A neighbour's via or pin escape can clash with a new cell's pins, and the router keeps old wires in its first passes.
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  if {![near_change {*}[outline $inst]]} {
    continue
  }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets_to_clear [$net getName] 1
    }
  }
}
puts "eco: $neighbours cells in or beside the changed areas"

# Add every other signal and clock net when the level asks for it (eco_clear_all in flow/LEVEL/eco.tcl)
# The router can stop with DRT-1231 (a pin without an access point) at a pin whose net kept its
# wires. With every wire taken off, each net is routed afresh along its kept guide.
if {[info exists eco_clear_all] && $eco_clear_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets_to_clear [$net getName] 1
    }
  }
}

# Take the wires off the collected nets, so that they are routed afresh
set cleared 0
foreach net_name [dict keys $nets_to_clear] {
  if {$net_name eq ""} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: removed the wires of $cleared nets"
global_route -end_incremental

# Take the non-default rule off the nets that keep their wires until routing is done
# Read back from the database, these clock wires showed over 500 spacing misses to rails, pins and
# other nets, which the router's first, incremental passes cannot repair.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend ruled_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco: [expr {[llength $ruled_nets] / 2}] routed nets with a non-default rule"

# Route the cleared nets
set route_args [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 1 -verbose 1]
if {[info exists eco_route_end_iteration]} {
  lappend route_args -droute_end_iter $eco_route_end_iteration
}
detailed_route {*}$route_args

# Repair antennas on the new wires, at most twice
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.txt
foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}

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
  error "eco: the design has unrouted nets"
}

# Write the final views first, since extraction drops the router's patches
write_db $build/9_eco.odb
write_def $build/9_eco.def
write_verilog $build/9_eco.v

# Extract parasitics and report both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/9_eco.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/9_eco.spef
}
report_checks -path_delay max -sort_by_slack -group_path_count 10 -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $reports/eco_hold.txt
write_slack_summary $reports/eco_summary.txt
