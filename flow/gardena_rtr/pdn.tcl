# gardena_rtr power grid

set supply_nets {VDD power VSS ground VDDPLL power VSSPLL ground}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern {^u_pll$} -pin_pattern {^VSSPLL$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the bump sites
# Bumps stand on a 40 um grid, VDD and VSS alternating like a checkerboard, with one site over
# the PLL's centre. That site feeds VDDPLL and the next one north feeds VSSPLL, so the core
# loses those two sites.
set pll [lindex [instances_of gardena_pll] 0]
set pll_box [$pll getBBox]
set pll_x0 [expr {[$pll_box xMin] / double($dbu)}]
set pll_x1 [expr {[$pll_box xMax] / double($dbu)}]
set pll_y0 [expr {[$pll_box yMin] / double($dbu)}]
set pll_y1 [expr {[$pll_box yMax] / double($dbu)}]
set bump_pitch 40.0
set bump_x [expr {($pll_x0 + $pll_x1) / 2.0}]
set bump_y [expr {($pll_y0 + $pll_y1) / 2.0}]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set first_column [expr {$bump_x - floor($bump_x / $bump_pitch) * $bump_pitch}]
set first_row [expr {$bump_y - floor($bump_y / $bump_pitch) * $bump_pitch}]
set bumps [open $reports/bumps.txt w]
puts $bumps "net x_um y_um"
for {set x $first_column} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
  for {set y $first_row} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    set i [expr {round(($x - $bump_x) / $bump_pitch)}]
    set j [expr {round(($y - $bump_y) / $bump_pitch)}]
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    if {$i == 0 && $j == 0} {
      set net VDDPLL
    } elseif {$i == 0 && $j == 1} {
      set net VSSPLL
    }
    puts $bumps [format "%s %.3f %.3f" $net $x $y]
  }
}
close $bumps

# Lay out the PLL's supply straps
# Each PLL net runs on parallel M9 straps from its bump site to the PLL's M8 pin. M9 may be at most
# 2 um wide, so the width that the drop needs is split over straps side by side.
set pll_strap_count 7
set pll_strap_width 1.9
set pll_strap_pitch 2.9
set pll_span [expr {($pll_strap_count - 1) * $pll_strap_pitch + $pll_strap_width}]
set pll_strap_x0 [expr {$bump_x - $pll_span / 2.0}]
set pad_half 10.0
set vsspll_top [expr {$bump_y + $bump_pitch + $pad_half}]

# Keep the core's M5 to M9 off the PLL and its supply straps
# The obstructions stand only while the core grid is built. M5 to M7 stay out of the keep-out, since
# a VDD strap on M5 that ended at the PLL's north edge left BYPCLK's M5 pin without a clean access
# path (3 router markers, run r27).
set keepout 5.0
set blocked {}
foreach layer_name {M5 M6 M7 M8} {
  lappend blocked [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {int(($pll_x0 - $keepout) * $dbu)}] [expr {int(($pll_y0 - $keepout) * $dbu)}] \
    [expr {int(($pll_x1 + $keepout) * $dbu)}] [expr {int(($pll_y1 + $keepout) * $dbu)}]]
}
lappend blocked [odb::dbObstruction_create $block [$tech findLayer M9] \
  [expr {int(($pll_strap_x0 - 2.0) * $dbu)}] [expr {int(($pll_y0 - $keepout) * $dbu)}] \
  [expr {int(($pll_strap_x0 + $pll_span + 2.0) * $dbu)}] [expr {int(($vsspll_top + 2.0) * $dbu)}]]

# Keep M5 straps off each PLL pin's track for one M6 pitch north of the keep-out
# A pin's wire leaves the keep-out's north strip on M5 and needs room there to step down to M4.
# BYPCLK lies under a VDD strap, which began 88 nm above the strip and left the wire no clean
# path (4 router markers in run r33, 3 in r27).
set pin_track_length 4.32
foreach mterm [[$pll getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M5"} {
        continue
      }
      set pin_x [expr {$pll_x0 + ([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
      lappend blocked [odb::dbObstruction_create $block [$tech findLayer M5] \
        [expr {int(($pin_x - 0.5) * $dbu)}] [expr {int(($pll_y1 + $keepout) * $dbu)}] \
        [expr {int(($pin_x + 0.5) * $dbu)}] [expr {int(($pll_y1 + $keepout + $pin_track_length) * $dbu)}]]
    }
  }
}

# Keep M5 straps out of a strip beside each partition's east and west edges
# Every signal pin of a partition is an M4 pin on one of those edges. Where an M5 pair stood 1 um
# from the edge, the M3/M4 pads of its vias down to the rails lay across the pins' tracks, and one
# wire leaving a pin met a VDD pad there (Metal_Spacing and Lef58EolKeepOut on M4, with the kit's
# M4.S.1, at 188.16 209.27 um in the run of 709753d). Beyond the halo, the strip is wider than the
# straps' pitch less a pair, so the nearest pair stands 4 um or more from the pins.
set pin_strip 3.0
set strip_halo 1.08
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtr_link"} {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] - int($strip_halo * $dbu)}]
  set y1 [expr {[$box yMax] + int($strip_halo * $dbu)}]
  set reach [expr {int(($strip_halo + $pin_strip) * $dbu)}]
  lappend blocked [odb::dbObstruction_create $block [$tech findLayer M5] \
    [expr {[$box xMin] - $reach}] $y0 [$box xMin] $y1]
  lappend blocked [odb::dbObstruction_create $block [$tech findLayer M5] \
    [$box xMax] $y0 [expr {[$box xMax] + $reach}] $y1]
}

# Define the core grid
# M8 and M9 carry VDD and VSS straps in pairs every 10 um, each pair centred on a bump row or
# column, so that a 20 um bump pad lands on two straps of its own net on M9. M7 pairs every 5.4 um
# join them to the spine's M6 straps and to every partition's M6 supply pins, and the spine's cells
# hang on M1/M2 rails under M5 and M6 straps as in the partition. The specification derives the
# sizes.
set pair_pitch 10.0
set strap_width 1.6
set strap_spacing [expr {$pair_pitch / 2.0 - $strap_width}]
set pair_half [expr {$strap_width + $strap_spacing / 2.0}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set m9_offset [expr {fmod($bump_x - $core_x0 - $pair_half + 20 * $pair_pitch, $pair_pitch)}]
set m8_offset [expr {fmod($bump_y - $core_y0 - $pair_half + 20 * $pair_pitch, $pair_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts from the default array stand 34 nm apart; the rules want 45, so the pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each partition's M6 supply pins to the M7 straps that cross it
define_pdn_grid -name partition -macro -cells rtr_link -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}

# Strap the PLL's own supplies on M9
# Each strap runs from its bump site to the PLL's M8 pin of its net, where a via array joins them.
# The PLL is placed R0, so its pin shapes are offset by its origin only.
set m9 [$tech findLayer M9]
set via [$tech findVia VIA89]
set via_pitch 0.12
foreach {net_name strap_y0 strap_y1} [list \
  VDDPLL [expr {$pll_y0 + 1.0}] [expr {$bump_y + 1.0}] \
  VSSPLL [expr {$bump_y + 2.0}] $vsspll_top] {
  set net [$block findNet $net_name]
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  set site_y [expr {$net_name eq "VDDPLL" ? $bump_y : $bump_y + $bump_pitch}]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDDPLL" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set vias 0
  for {set strap 0} {$strap < $pll_strap_count} {incr strap} {
    set x0 [expr {$pll_strap_x0 + $strap * $pll_strap_pitch}]
    set x1 [expr {$x0 + $pll_strap_width}]
    odb::dbSBox_create $wire $m9 [expr {int($x0 * $dbu)}] [expr {int($strap_y0 * $dbu)}] \
      [expr {int($x1 * $dbu)}] [expr {int($strap_y1 * $dbu)}] STRIPE
    foreach mterm [[$pll getMaster] getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set pin_x0 [expr {$pll_x0 + [$geometry xMin] / double($dbu)}]
          set pin_x1 [expr {$pll_x0 + [$geometry xMax] / double($dbu)}]
          set pin_y0 [expr {$pll_y0 + [$geometry yMin] / double($dbu)}]
          set pin_y1 [expr {$pll_y0 + [$geometry yMax] / double($dbu)}]
          set y0 [expr {max($pin_y0, $strap_y0) + 0.1}]
          set y1 [expr {min($pin_y1, $strap_y1) - 0.1}]
          for {set y $y0} {$y <= $y1} {set y [expr {$y + $via_pitch}]} {
            for {set x [expr {max($x0, $pin_x0) + 0.1}]} {$x <= min($x1, $pin_x1) - 0.1} {set x [expr {$x + $via_pitch}]} {
              odb::dbSBox_create $wire $via [expr {int($x * $dbu)}] [expr {int($y * $dbu)}] STRIPE
              incr vias
            }
          }
        }
      }
    }

    # Make the strap's part under the bump pad a pin of the block
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 [expr {int($x0 * $dbu)}] [expr {int(max($strap_y0, $site_y - $pad_half) * $dbu)}] \
      [expr {int($x1 * $dbu)}] [expr {int(min($strap_y1, $site_y + $pad_half) * $dbu)}]
    $bpin setPlacementStatus FIRM
  }
  puts [format "pll supply: %s on %d straps over %.2f-%.2f um, %d vias to the PLL" $net_name \
    $pll_strap_count $strap_y0 $strap_y1 $vias]
}
