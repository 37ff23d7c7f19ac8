# rtr_link floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# Measure the netlist
# Each flop counts at the size of its scan twin, since placement swaps every DFFHQN for an SDFH.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the outline frozen with the RTL
# It was sized for the target utilization on the netlist of the freeze (b8fbfab). The mends since then
# add about 200 cells and keep it, since the top's die is built around it.
set core_margin 1.08
set core_width 108.864
set core_height 95.040
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, %.1f%% of the core before taps" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

# Place the buffer SRAMs against the north edge
# They stand side by side with their pins (left edge, M4) facing the inner edge, where read data
# leaves; the inner band keeps room for the arrival, grant and crossbar registers. Each SRAM has a
# pin channel to its west. A y on a multiple of 2.16 um puts the M4 pins on track and on a row edge.
# Rows stop 2.16 um short of a macro's sides, which keeps its pin side free for the router to
# reach the M4 pins, and 1.08 um short of its top and bottom.
set macro_halo_x 2.16
set macro_halo_y 1.08
set inner_band 16.0
set sram_channel 8.0
set buffer_srams [instances_of fakeregfile_128x64]
set x [expr {$core_left + $inner_band + $sram_channel}]
foreach sram $buffer_srams {
  set master [[ord::get_db] findMaster fakeregfile_128x64]
  set sram_width [expr {[$master getWidth] / double($dbu)}]
  set sram_height [expr {[$master getHeight] / double($dbu)}]
  set y [snap [expr {$core_top - $sram_height}] 2.16]
  place_macro -macro_name [$sram getName] -location [list [snap $x 0.432] $y] -orientation R0 -exact
  set x [expr {$x + $sram_width + $sram_channel}]
}
set sram_row_east [expr {$x - $sram_channel}]

# Place the slot table against the south edge, near the inner edge
set slot_offset 8.0
set slot_table [instances_of fakeram7_256x32]
place_macro -macro_name [$slot_table getName] \
  -location [list [snap [expr {$core_left + $slot_offset}] 0.432] [snap [expr {$core_bottom + 2.159}] 2.16]] \
  -orientation R0 -exact

# Keep placement density low in the SRAM channels
# Without it the placer fills them and routing overflows at their mouths.
foreach sram $buffer_srams {
  set box [$sram getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  create_blockage -soft -region [list [expr {$x1 - $sram_channel}] [expr {[$box yMin] / double($dbu)}] \
    [expr {$x1 - $macro_halo_x}] [expr {[$box yMax] / double($dbu)}]]
}

# Set the routing layers
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Place the link pins on the outer edge
# The top places this master R0 east of the spine and MY west of it, so the outer edge is east
# and the inner edge, toward the spine, is west.
# Received phits enter the north half, next to the alignment buffer and SRAM writes; transmitted
# phits leave the south half; the forwarded clock sits between them.
set half [expr {$die_height / 2.0}]
set edge_margin 2.0
set_io_pin_constraint -region right:[expr {$half + 1.0}]-[expr {$die_height - $edge_margin}] \
  -pin_names [sorted_ports link_rx_phit*] -group -order
set_io_pin_constraint -region right:$edge_margin-[expr {$half - 1.0}] \
  -pin_names [sorted_ports link_tx_phit*] -group -order
set_io_pin_constraint -region right:[expr {$half - 1.0}]-[expr {$half + 1.0}] -pin_names link_clk_out

# Place the spine pins on the inner edge, clear of the bottom 40 um
# From north to south: the P1 phit toward the crossbar (beside the SRAM read side), allocation
# reports and grants, test and resets, the crossbar's phit into this link, then the slot-table,
# configuration and status pins above the slot table.
set spine_pin_bottom 40.0
set clock_y [snap $half 0.048]
place_pin -pin_name clk -layer M4 -location [list 0.1 [expr {$clock_y + 0.012}]] -pin_size {0.2 0.024}
set inner_groups [list \
  [sorted_ports {sp_phit*}] \
  [sorted_ports {sp_head_* sp_next_* sp_after_* sp_arr_* sp_grant_*}] \
  [sorted_ports {rst_n cfg_rst_n test_mode scan_en scan_in* scan_out*}] \
  [sorted_ports {sp_xin_*}] \
  [sorted_ports {sp_slot* sp_sched_valid sp_swap sp_phase_* sp_retrain sp_cfg_* sp_credit_* sp_link_up sp_marker sp_wq_empty sp_port_id*}]]

# Add any other inner port to the last group, so that none is left to the default edges
set grouped [concat {*}$inner_groups [sorted_ports {link_* clk}]]
set others {}
foreach name [sorted_ports *] {
  if {$name ni $grouped} {
    lappend others $name
  }
}
if {[llength $others]} {
  puts "pins: [llength $others] ports in no group join the last inner group: [lrange $others 0 5]"
  lset inner_groups end [concat [lindex $inner_groups end] $others]
}
set inner_count 0
foreach group $inner_groups {
  incr inner_count [llength $group]
}
set span [expr {$die_height - $edge_margin - $spine_pin_bottom}]
set top_y [expr {$die_height - $edge_margin}]
foreach group $inner_groups {
  set bottom_y [expr {$top_y - $span * [llength $group] / double($inner_count)}]
  set_io_pin_constraint -region left:[format %.3f $bottom_y]-[format %.3f $top_y] -pin_names $group -group -order
  set top_y $bottom_y
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
