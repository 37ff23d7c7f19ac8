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

# Keep the core's M8 and M9 off the PLL and its supply straps
# The obstructions stand only while the core grid is built.
set strap_half 3.0
set vsspll_top [expr {$bump_y + $bump_pitch + $strap_half}]
set keepout 5.0
set blocked {}
lappend blocked [odb::dbObstruction_create $block [$tech findLayer M8] \
  [expr {int(($pll_x0 - $keepout) * $dbu)}] [expr {int(($pll_y0 - $keepout) * $dbu)}] \
  [expr {int(($pll_x1 + $keepout) * $dbu)}] [expr {int(($pll_y1 + $keepout) * $dbu)}]]
lappend blocked [odb::dbObstruction_create $block [$tech findLayer M9] \
  [expr {int(($bump_x - $strap_half - 4.0) * $dbu)}] [expr {int(($pll_y0 - $keepout) * $dbu)}] \
  [expr {int(($bump_x + $strap_half + 4.0) * $dbu)}] [expr {int(($vsspll_top + 4.0) * $dbu)}]]

# Define the core grid
# M8 and M9 carry strap pairs centred on the bump rows and columns and halfway between them.
# M7 joins them to the spine's M6 straps and to every partition's M6 supply pins, and the
# spine's cells hang on M1/M2 rails under M5 and M6 straps as in the partition.
set pair_pitch 20.0
set strap_width 1.6
set strap_spacing 2.4
set pair_half [expr {$strap_width + $strap_spacing / 2.0}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set m9_offset [expr {fmod($bump_x - $core_x0 - $pair_half + 2 * $pair_pitch, $pair_pitch)}]
set m8_offset [expr {fmod($bump_y - $core_y0 - $pair_half + 2 * $pair_pitch, $pair_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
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
  VDDPLL [expr {$pll_y0 + 1.0}] [expr {$bump_y + $strap_half}] \
  VSSPLL [expr {$bump_y + $strap_half + 1.0}] $vsspll_top] {
  set net [$block findNet $net_name]
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  set x0 [expr {$bump_x - $strap_half}]
  set x1 [expr {$bump_x + $strap_half}]
  odb::dbSBox_create $wire $m9 [expr {int($x0 * $dbu)}] [expr {int($strap_y0 * $dbu)}] \
    [expr {int($x1 * $dbu)}] [expr {int($strap_y1 * $dbu)}] STRIPE
  set vias 0
  foreach mterm [[$pll getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set pin_y0 [expr {$pll_y0 + [$geometry yMin] / double($dbu)}]
        set pin_y1 [expr {$pll_y0 + [$geometry yMax] / double($dbu)}]
        set y0 [expr {max($pin_y0, $strap_y0) + 0.1}]
        set y1 [expr {min($pin_y1, $strap_y1) - 0.1}]
        for {set y $y0} {$y <= $y1} {set y [expr {$y + $via_pitch}]} {
          for {set x [expr {$x0 + 0.1}]} {$x <= $x1 - 0.1} {set x [expr {$x + $via_pitch}]} {
            odb::dbSBox_create $wire $via [expr {int($x * $dbu)}] [expr {int($y * $dbu)}] STRIPE
            incr vias
          }
        }
      }
    }
  }
  puts [format "pll supply: %s strap %.2f-%.2f x %.2f-%.2f um, %d vias to the PLL" $net_name $x0 $x1 $strap_y0 $strap_y1 $vias]

  # Make the strap's bump site a pin of the block
  set site_y [expr {$net_name eq "VDDPLL" ? $bump_y : $bump_y + $bump_pitch}]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDDPLL" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m9 [expr {int($x0 * $dbu)}] [expr {int(($site_y - $strap_half) * $dbu)}] \
    [expr {int($x1 * $dbu)}] [expr {int(($site_y + $strap_half) * $dbu)}]
  $bpin setPlacementStatus FIRM
}
