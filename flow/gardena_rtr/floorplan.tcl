# gardena_rtr floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Derive the die from the partition outline
set link_master [[ord::get_db] findMaster rtr_link]
set link_width [um [$link_master getWidth]]
set link_height [um [$link_master getHeight]]
set spine_width 70.0
set edge_strip 8.0
set row_channel 10.0
set rows {x y z t}
set die_width [expr {2 * $edge_strip + 2 * $link_width + $spine_width}]
set die_width [expr {[snap [expr {$die_width + 0.431}] 0.432]}]
set spine_width [expr {$die_width - 2 * $edge_strip - 2 * $link_width}]
set die_height [expr {2 * $edge_strip + 4 * $link_height + 3 * $row_channel}]
set die_height [expr {[snap [expr {$die_height + 0.539}] 0.54]}]
puts [format "outline: partition %.3f x %.3f um" $link_width $link_height]
puts [format "outline: width 2 x %.1f strip + 2 x %.3f partition + %.3f spine = %.3f um" \
  $edge_strip $link_width $spine_width $die_width]
puts [format "outline: height 2 x %.1f strip + 4 x %.3f partition + 3 x %.1f channel = %.3f um" \
  $edge_strip $link_height $row_channel $die_height]

set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the partitions
# Four rows of two partitions stand each side of the spine, rows t, z, y and x from north to
# south. Plus partitions sit east (R0) and minus partitions west (MY), so every partition has
# its link pins on the outer edge and its spine pins on the inner edge.
# Lower-left corners on a 0.432 um grid in x and 0.192 um in y keep every M4 pin and M6 supply
# strap of the partition on the top's tracks, in both orientations.
set macro_halo_x 1.08
set macro_halo_y 1.08
set west_x [snap $edge_strip 0.432]
# The east column mirrors the west about the die's centre. Snapped down from the die's east edge
# (up to run r22), it stood one grid step west of that, and its inner-edge pins fell 0.024 um past a
# line of the global router's 0.57 um grid, in the first column of cells inside the partition, which
# has no vertical track. Global routing overflowed there at rows x and t (run r20), and no longer
# did when a probe moved the column east by that step.
set east_x [expr {round(($die_width - $west_x - $link_width) / 0.432) * 0.432}]
set row_y {}
for {set index 0} {$index < 4} {incr index} {
  set row [lindex $rows $index]
  set y [snap [expr {$edge_strip + $index * ($link_height + $row_channel)}] 0.192]
  dict set row_y $row $y
  place_macro -macro_name u_link_${row}p -location [list $east_x $y] -orientation R0 -exact
  place_macro -macro_name u_link_${row}n -location [list $west_x $y] -orientation MY -exact
}
set spine_left [expr {$west_x + $link_width}]
set spine_right $east_x
set spine_centre [expr {($spine_left + $spine_right) / 2.0}]

# Place the PLL at the south end of the spine, centred
# Its pins face north, toward the logic it serves.
set pll [lindex [instances_of gardena_pll] 0]
set pll_master [$pll getMaster]
set pll_width [um [$pll_master getWidth]]
set pll_height [um [$pll_master getHeight]]
# The M5 tracks stand 12 nm off the 48 nm grid, and the pins 3.504 um plus multiples of 2.304 um
# from the macro's edge, so the edge goes 12 nm past the grid to put every pin on a track.
set pll_x [expr {[snap [expr {$spine_centre - $pll_width / 2.0}] 0.432] + 0.012}]
set pll_y [snap $edge_strip 0.192]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact

# Keep cells and foreign wires out of the PLL's 5 um keep-out
# Rows are cut by the halo, and M1 to M7 are obstructed over the ring. The strip north of the
# macro leaves M5 open, the layer of its own pins, whose tracks there end on those pins.
set keepout 5.0
set pll_box [list [expr {$pll_x - $keepout}] [expr {$pll_y - $keepout}] \
  [expr {$pll_x + $pll_width + $keepout}] [expr {$pll_y + $pll_height + $keepout}]]
odb::dbBox_create $pll [expr {int($keepout * $dbu)}] [expr {int($keepout * $dbu)}] \
  [expr {int($keepout * $dbu)}] [expr {int($keepout * $dbu)}]
create_blockage -region $pll_box
lassign $pll_box kx0 ky0 kx1 ky1
set pll_top [expr {$pll_y + $pll_height}]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach {x0 y0 x1 y1} [list \
    $kx0 $ky0 $pll_x $ky1 \
    [expr {$pll_x + $pll_width}] $ky0 $kx1 $ky1 \
    $pll_x $ky0 [expr {$pll_x + $pll_width}] $pll_y \
    $pll_x $pll_top [expr {$pll_x + $pll_width}] $ky1] {
    if {$layer_name eq "M5" && $y0 == $pll_top} {
      continue
    }
    odb::dbObstruction_create $block $layer [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] \
      [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]
  }
}

# No placement guide for the node units
# A guide held the node pool, reset sequencer and configuration decoder north of the PLL (runs r16,
# r17). It could hold only their registers: synthesis names the logic between them by number, and
# the placer keeps every cell that is not a member out of a guide. That logic went beside the PLL and
# above the guide, so its wires crossed the guide's edge and the PLL's keep-out, and global routing
# overflowed on 174,702 edges after five passes (r17, all clock rules removed). The placer now sets
# the node units beside their pins and their logic by itself.

# Set the routing layers
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Place the link pins beside their partitions
# Each port keeps the partition's own order: received phits in the north half, transmitted
# phits in the south half and the forwarded clock between them.
foreach row $rows {
  set y [dict get $row_y $row]
  set half [expr {$y + $link_height / 2.0}]
  foreach {sign edge} {p right n left} {
    set_io_pin_constraint -region $edge:[expr {$half + 1.0}]-[expr {$y + $link_height - 2.0}] \
      -pin_names [sorted_ports link_${row}${sign}_rx_phit*] -group -order
    set_io_pin_constraint -region $edge:[expr {$y + 2.0}]-[expr {$half - 1.0}] \
      -pin_names [sorted_ports link_${row}${sign}_tx_phit*] -group -order
    set_io_pin_constraint -region $edge:[expr {$half - 1.0}]-[expr {$half + 1.0}] -pin_names clk_out_${row}${sign}
  }
}

# Place the node port on the south edge, either side of the PLL's keep-out
set_io_pin_constraint -region bottom:[expr {$spine_left + 1.0}]-[expr {$kx0 - 1.0}] \
  -pin_names [sorted_ports {node_in_phit* node_in_next*}] -group -order
set_io_pin_constraint -region bottom:[expr {$kx1 + 1.0}]-[expr {$spine_right - 1.0}] \
  -pin_names [concat [sorted_ports node_out_phit*] clk_out_node] -group -order

# Place clocks, reset, test and scan on the south edge beneath the x partitions
# Chains 4p to 4p+3 serve partition p: those of the west partitions and of the spine enter
# west of the spine, those of the east partitions east of it.
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < 36} {incr chain} {
  set partition [expr {$chain / 4}]
  if {$partition < 8 && $partition % 2 == 0} {
    lappend east_scan scan_in\[$chain\] scan_out\[$chain\]
  } else {
    lappend west_scan scan_in\[$chain\] scan_out\[$chain\]
  }
}
set_io_pin_constraint -region bottom:[expr {$spine_left - 24.0}]-[expr {$spine_left - 1.0}] \
  -pin_names {ref_clk test_clk rst_n test_mode scan_en} -group -order
set_io_pin_constraint -region bottom:[expr {$edge_strip + 2.0}]-[expr {$spine_left - 26.0}] -pin_names $west_scan
set_io_pin_constraint -region bottom:[expr {$spine_right + 1.0}]-[expr {$die_width - $edge_strip - 2.0}] -pin_names $east_scan
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
