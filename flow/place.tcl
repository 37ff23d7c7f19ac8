# Placement

source flow/common.tcl
read_db $build/3_pdn.odb
source flow/gates.tcl

# Read the constraints, stopping at the end on names that match nothing and on unconstrained endpoints
set gate_failures [gate_constraints $::env(SDC_FILE) $reports/place_sdc.log]
set_wire_models
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# The scan flops were swapped in at the end of the power grid stage
source flow/scan.tcl

# Bar weak cells, clock gates and the flop without a scan twin from repair
# Clock gates stay as the RTL instantiates them.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]

# Buffer the ports in the edge strips
# The partition registers its link and spine ports at the pin, so only the top buffers them.
if {$buffer_ports} {
  buffer_ports
}

# Buffer the few inputs that meet logic at the pin
# The partition registers almost every input at the pin; sign-off wants a buffer ahead of any other
# load (link_rx_phit[0..2], sp_link_up and sp_port_id fed logic directly in run r09).
if {!$buffer_ports} {
  set block [ord::get_db_block]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [regexp {^(clk|scan_en|test_mode|scan_in)} [$bterm getName]]} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "D"} {
        set logic 1
      }
    }
    if {$logic} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name input_buffer_$buffered -net_name input_buffered_$buffered
      incr buffered
    }
  }
  puts "inputs buffered at the pin: $buffered"
}

# Set the target density above what the rows can hold at least
# Rows around macros are cut, so the free area is below the core area that sets the utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set movable_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set movable_area [expr {$movable_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set fixed_area [expr {$fixed_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set least_density [expr {$movable_area / ($row_area - $fixed_area)}]
set density [expr {max($place_density, $least_density + $density_margin)}]
puts [format "density: movable %.1f um2 in %.1f um2 of free rows, least %.3f, target %.3f" \
  $movable_area [expr {$row_area - $fixed_area}] $least_density $density]

# Place globally, within the level's placement bounds (flow/place_bound.tcl)
source flow/place_bound.tcl
set bounds [create_bounds [expr {[info exists place_bounds] ? $place_bounds : {}}]]
global_placement {*}$place_modes -density $density -pad_left 1 -pad_right 1
lift_bounds $bounds

# Stitch the scan chains by location
scan_stitch $own_scan_chains

# Stop at the end on unconstrained endpoints
# The check waits for the chains, since a scan input is an endpoint that only stitching connects.
set gate_failures [concat $gate_failures [gate_endpoints $reports/place_check_setup.txt]]

# Give each tie load its own tie cell
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Repair slew, capacitance and fanout, the test nets included
# The SDC holds the test controls by case analysis, which hides their fanout (every clock gate's
# test enable) from repair_design; they are freed while it runs and held again afterwards.
estimate_parasitics -placement
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
# A level may cap the fanout that repair buffers to, as a rule of the flow and not of the constraints
if {[info exists max_fanout]} {
  set_max_fanout $max_fanout [current_design]
}
repair_design
set_case_analysis 0 $test_ports

# Repair setup where the level asks for it
# The partition's outputs leave registers at the pin with 150 ps to spare, so their flops and
# inverters are sized here, before the tree is built.
if {$setup_repair} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
}

# Connect the supply pins of the new cells
global_connect

# Legalize
# Repair buffers on the top's long nets can land over a partition, up to half its width from a row.
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# Stop on a macro out of place or an unconnected supply pin
set gate_failures [concat $gate_failures [gate_layout]]

# Report timing at SS
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup WNS  %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS  %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS   %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_wns
report_tns
report_design_area

# Count cells and Vt
set counts {cells 0 flops 0 taps 0 macros 0 LVT 0 RVT 0 SLVT 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match DFF* $name] || [string match SDF* $name] || [string match ASYNC_DFF* $name]} {
    dict incr counts flops
  }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set summary [open $reports/place_summary.txt a]
puts $summary [format "cells      %d (%d flops), %d taps, %d macros" [dict get $counts cells] [dict get $counts flops] \
  [dict get $counts taps] [dict get $counts macros]]
puts $summary [format "cell area  %.1f um2 (taps included), macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts $summary [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "Vt         %d LVT, %d RVT, %d SLVT (SLVT %.1f %%)" [dict get $counts LVT] [dict get $counts RVT] \
  [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
close $summary
puts [read [open $reports/place_summary.txt]]

# Stop here if any gate failed, after the reports are written
set gates [open $reports/place_gates.txt w]
foreach failure $gate_failures {
  puts $gates $failure
}
close $gates
if {[llength $gate_failures]} {
  puts [read [open $reports/place_gates.txt]]
  error "place: [llength $gate_failures] failures, listed in $reports/place_gates.txt"
}

write_db $build/4_place.odb
write_def $build/4_place.def
