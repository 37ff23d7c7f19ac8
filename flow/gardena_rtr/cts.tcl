# gardena_rtr clock tree

# Find the core clock net at the PLL
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pll [lindex [instances_of gardena_pll] 0]
set root_net [[$pll findITerm CLKOUT] getNet]
set root_name [$root_net getName]

# Find the spine's centre line and each row's centre
set row_centre {}
set spine_left 0
set spine_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {![regexp {^u_link_([xyzt])([pn])$} [$inst getName] -> row sign]} {
    continue
  }
  set box [$inst getBBox]
  dict set row_centre $row [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$sign eq "n"} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set spine_x [expr {($spine_left + $spine_right) / 2}]
set pll_top [[$pll getBBox] yMax]

# Place a buffer of the trunk and give it a net to drive
proc trunk_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Build the trunk up the spine
# The root stands just north of the PLL's keep-out. The trunk branches once in the middle of the
# four rows and once between each pair, so every tap sees the same length of wire and the same
# buffers.
set buffer BUFx24_ASAP7_75t_L
set keepout [expr {int(6.0 * $dbu)}]
set y_x [dict get $row_centre x]
set y_y [dict get $row_centre y]
set y_z [dict get $row_centre z]
set y_t [dict get $row_centre t]
set root_out [trunk_buffer clk_trunk_root $buffer $spine_x [expr {$pll_top + $keepout}] $root_net]
set middle_out [trunk_buffer clk_trunk_middle $buffer $spine_x [expr {($y_y + $y_z) / 2}] $root_out]
set south_out [trunk_buffer clk_trunk_south $buffer $spine_x [expr {($y_x + $y_y) / 2}] $middle_out]
set north_out [trunk_buffer clk_trunk_north $buffer $spine_x [expr {($y_z + $y_t) / 2}] $middle_out]
set tap_nets {}
foreach row {x y z t} parent [list $south_out $south_out $north_out $north_out] {
  dict set tap_nets $row [trunk_buffer clk_tap_$row $buffer $spine_x [dict get $row_centre $row] $parent]
}


# Give the spine's registers and clock gates one root beside the trunk's middle
# The allocator and the crossbar run the length of the spine, so their registers share one tree,
# and a path between two rows has its clock in common down to that tree. With a root and a delay
# chain for each row, rows y and z were clocked 90 ps apart and the allocator missed by 68 ps at SS
# (run r17). The partitions' clock pins hang on the taps.
set middle_y [lindex [[$block findInst clk_trunk_middle] getLocation] 1]
set spine_net [trunk_buffer clk_spine BUFx12f_ASAP7_75t_L [expr {$spine_x + 4 * $dbu}] $middle_y $middle_out]
set moved {partitions 0 spine 0}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [string match clk_trunk_* [$inst getName]]} {
    continue
  }
  if {[regexp {^u_link_([xyzt])[pn]$} [$inst getName] -> row]} {
    set target [dict get $tap_nets $row]
    dict incr moved partitions
  } else {
    set target $spine_net
    dict incr moved spine
  }
  $iterm disconnect
  $iterm connect $target
}
puts "clock taps: [dict get $moved partitions] partition pins, [dict get $moved spine] spine sinks"

# Keep the trunk where it stands
detailed_placement -max_displacement $max_displacement
foreach name {clk_trunk_root clk_trunk_middle clk_trunk_south clk_trunk_north clk_spine} {
  [$block findInst $name] setPlacementStatus FIRM
}
foreach row {x y z t} {
  [$block findInst clk_tap_$row] setPlacementStatus FIRM
}

# Read the leaf and scan procedures
source flow/clock_leaves.tcl
source flow/scan.tcl

# Buffer the reference and test clock pins
# Both meet the clock multiplexer's logic at the pin, and sign-off wants a buffer ahead of it.
foreach port_name {ref_clk test_clk} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $port_name] \
    -buffer_name ${port_name}_buffer -net_name ${port_name}_buffered
}

# Give the reference domain leaf buffers of its own
# Hung straight on the multiplexer's output, its registers' clock slewed 211.6 ps at TT (run r26).
set reference_net [[$pll findITerm BYPCLK] getNet]
clock_leaves $reference_net clkbuf_ref 18 ICGx2_ASAP7_75t_R BUFx4_ASAP7_75t_L

# Hang the spine's registers and clock gates on leaf drivers
# The builder then balances only the leaf drivers' inputs. Traced through the clock gates from the
# spine root, it balanced the gated branches against the free registers coarsely, and the allocator
# loop's capture registers were clocked 78 ps before its launch registers (run r27).
clock_leaves $spine_net clkbuf_spine 18 ICGx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
scan_reorder_by_clock
detailed_placement -max_displacement $max_displacement

# Build the spine's tree over its leaf drivers
# The builder traces from each clock's source, so the constraints' clocks are set aside and one clock
# is defined at the spine root while it runs: the trunk and taps above stay as drawn.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
delete_clock [all_clocks]
create_clock -name spine_tree -period 1000 [get_pins clk_spine/Y]
clock_tree_synthesis -clk_nets [$spine_net getName] -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25
repair_clock_nets
delete_clock [all_clocks]
read_sdc $::env(SDC_FILE)

# Size the spine's leaf drivers to one arrival
# The spine's tree runs the die's height, and its leaves arrived 108 ps apart at SS before sizing.
# The target is the partitions' register arrival, and groups that stay early get delay buffers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set spine_leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match clkbuf_spine_* [$inst getName]]} {
    lappend spine_leaves $inst
  }
}
set leaf_sizes {
  ICG {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_R
    ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_R ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx3_ASAP7_75t_SL
    ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  BUF {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_L
    BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL}
}

# Hold the leaves' clock slew to 56 ps at SS on placement parasitics
# Sign-off holds clock pins to 60 ps at TT. Three registers of the node port's delay stages read
# 61.7 ps there on the routed top of run r39c. On placement parasitics their leaf slews 70.1 ps at SS
# and 53.6 ps at TT at its strongest size, so routing added about 15%, and where the wire sets the
# slew it is only 1.3 times as much at SS as at TT. 56 ps here is about 43 ps at TT, and about 50 ps
# once routed.
set leaf_slew_limit 56.0

# Sink pins of a leaf driver
proc spine_leaf_pins {inst} {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set pins {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Split the leaves that slew over the limit even at their strongest size
# Their registers are spread, so the wire rather than the driver sets the slew. The copies of the
# node port's delay-stage gates each drive 17 registers over 50 um of the spine's height. Each such
# leaf gets a copy of its gate or buffer on the same input and enables, and the two share its
# registers by place. A half that stays over the limit is split again.
set strongest [dict create ICG [lindex [dict get $leaf_sizes ICG] end] BUF [lindex [dict get $leaf_sizes BUF] end]]
set splits 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set split_leaves {}
  foreach inst $spine_leaves {
    set pins [spine_leaf_pins $inst]
    if {[llength $pins] < 2} {
      continue
    }
    set master [$inst getMaster]
    set kind [expr {[string match ICG* [$master getName]] ? "ICG" : "BUF"}]
    $inst swapMaster [[ord::get_db] findMaster [dict get $strongest $kind]]
    set slew [leaf_worst_slew $pins]
    $inst swapMaster $master
    if {$slew > $leaf_slew_limit} {
      lappend split_leaves $inst
    }
  }

  # Estimate again, since the timer reads the arrivals stale after the trial sizes are swapped back
  estimate_parasitics -placement
  if {![llength $split_leaves]} {
    break
  }
  foreach inst $split_leaves {
    set output_pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set output_net [[$inst findITerm $output_pin] getNet]
    set sinks {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[leaf_inst_center [$iterm getInst]]]
      }
    }
    lassign [leaf_split_sinks $sinks [expr {([llength $sinks] + 1) / 2}]] kept moved
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split[incr splits]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    leaf_drive_group $inst $output_pin [$output_net getName] $kept
    leaf_drive_group $copy $output_pin [$output_net getName]_split$splits $moved
    lappend spine_leaves $copy
  }
  puts "spine leaves over $leaf_slew_limit ps of slew at their strongest size, round $round: [llength $split_leaves] split"
  detailed_placement -max_displacement $max_displacement
}

# Mean arrival of each leaf driver's registers that has any
proc spine_leaf_arrivals {leaves} {
  set kept {}
  set arrivals {}
  foreach inst $leaves {
    set pins [spine_leaf_pins $inst]
    if {[llength $pins]} {
      lappend kept $inst
      lappend arrivals [leaf_mean_arrival $pins]
    }
  }
  return [list $kept $arrivals]
}

# Move a late leaf one buffer up the tree: take its delay buffer out, or else hang its input on the
# net ahead of the tree buffer that drives it
# The builder hangs the leaves of the registers placed out in the channels between the partitions a
# level deeper, and their inputs arrive about 60 ps after the median leaf's. At their strongest sizes
# they stayed 50 to 60 ps after the median leaf. A buffer left without loads goes too. Only leaves
# whose input comes late are moved, and each once, since leaves moved for lateness alone pile onto
# the upper nets, slow them and make more leaves late.
set raised_leaves {}
proc raise_spine_leaf {inst} {
  set input [leaf_input $inst]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set buffer [$driver getInst]
  if {[$buffer getName] eq "clk_spine" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    return 0
  }
  $input disconnect
  $input connect [[$buffer findITerm A] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

# Size the spine's leaf drivers to a target arrival, delay the groups that stay early, and legalize
# before sizing again
# Sized and delayed in one go, the leaves came within 32 ps of each other at SS, but legalizing the
# 1,564 delay buffers, placed on their leaves, spread them to 66 ps again (run r30). Each round here
# legalizes its delay buffers and reads the arrivals again before the next sizing. The sizing aims at
# the quantile of the leaves' arrivals that lies at the target.
set spine_delays 0
proc balance_spine_leaves {leaves sizes target rounds {tolerance 8.0}} {
  global max_displacement leaf_slew_limit
  for {set round 0} {1} {incr round} {
    estimate_parasitics -placement
    lassign [spine_leaf_arrivals $leaves] kept arrivals
    set early 0
    foreach arrival $arrivals {
      if {$arrival < $target} {
        incr early
      }
    }
    set quantile [expr {double($early) / [llength $arrivals]}]
    size_leaf_drivers $leaves $sizes $quantile 0 $tolerance $leaf_slew_limit
    if {$round >= $rounds} {
      break
    }
    lassign [spine_leaf_arrivals $leaves] kept arrivals
    set inputs [lmap inst $kept {get_property [get_pins [[leaf_input $inst] getName]] arrival_max_rise}]
    set late_input [expr {[lindex [lsort -real $inputs] [expr {[llength $inputs] / 2}]] + 2 * $tolerance}]
    set count 0
    set raised 0
    foreach inst $kept arrival $arrivals input $inputs {
      if {$arrival < $target - $tolerance} {
        leaf_delay $inst BUFx2_ASAP7_75t_R spine_[incr ::spine_delays]
        incr count
      } elseif {$arrival > $target + 2 * $tolerance && $input > $late_input && ![dict exists $::raised_leaves $inst]} {
        dict set ::raised_leaves $inst [raise_spine_leaf $inst]
        incr raised [dict get $::raised_leaves $inst]
      }
    }
    puts [format "spine leaves, round %d: target %.1f ps, %d delay buffers (%d in all), %d leaves raised" \
      $round $target $count $::spine_delays $raised]
    if {$count + $raised == 0} {
      break
    }
    detailed_placement -max_displacement $max_displacement
  }
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
  lassign [spine_leaf_arrivals $leaves] kept arrivals
  puts [format "spine leaves legalized: mean arrivals %.1f to %.1f ps, %d delay buffers" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $::spine_delays]
}

# Report the leaf drivers' input arrivals as the tree builder left them
set inputs [lmap inst $spine_leaves {
  get_property [get_pins [$inst getName]/[expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] \
    arrival_max_rise
}]
puts [format "spine tree: leaf driver inputs arrive %.1f to %.1f ps at SS" [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::max {*}$inputs]]

# Latest rising arrival at a pin over the loaded corners, in ps
proc rise_arrival {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest -1e-9
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [sta::time_sta_ui $latest]
}

# Mean arrival over a list of pins, in ps
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_arrival $pin]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Read the partition's own insertion delays at SS from its timing view
# The view gives its earliest and latest registers (149.1 and 184.0 ps), and the spine aims at the
# middle of that range, where the skew across both levels is least.
set view [open build/rtr_link/views/rtr_link_ss.lib]
set view_text [read $view]
close $view
foreach kind {min max} {
  if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
      $view_text -> value]} {
    error "cts: no ${kind}_clock_tree_path in the partition's SS view"
  }
  dict set insertion $kind $value
}
set insertion_middle [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
puts [format "partition insertion at SS: %.1f to %.1f ps" [dict get $insertion min] [dict get $insertion max]]

# Arrival of the partitions' registers: the taps' mean arrival at the clock pins plus the middle of
# the partition's insertion
set partition_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^u_link_[xyzt][pn]$} [$inst getName]]} {
    lappend partition_pins "[$inst getName]/clk"
  }
}
proc partition_arrival {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [expr {[mean_arrival $::partition_pins] + $::insertion_middle}]
}

# Balance the leaves to the partitions' registers
# Balanced to the spine's own upper quartile, the target crept from 454.4 to 509.2 ps over four rounds
# as the delay buffers lifted the early leaves past it, and the leaves ended at 489.1 to 516.4 ps at
# SS, all after the partitions' latest register (465.3 ps). The chain ahead of the spine root only
# adds delay, so it could not bring them back. Across both levels the earliest register was then a
# partition's and the latest the spine's, 209.6 ps apart at SS on the routed top of run r39c.
balance_spine_leaves $spine_leaves $leaf_sizes [partition_arrival] 4

# List the spine's registers, free and gated
# A register is the spine's when its clock traces back to the spine root through buffers and gates.
proc spine_register_kind {inst} {
  set net [[$inst findITerm CLK] getNet]
  set kind free
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set source [$driver getInst]
    if {[$source getName] eq "clk_spine"} {
      return $kind
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      set kind gated
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
      set net [[$source getFirstInput] getNet]
    } else {
      break
    }
  }
  return ""
}
set spine_sinks {free {} gated {}}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [set kind [spine_register_kind $inst]] ne ""} {
    dict lappend spine_sinks $kind "[$inst getName]/CLK"
  }
}
set spine_pins [concat [dict get $spine_sinks free] [dict get $spine_sinks gated]]
puts "spine registers: [llength [dict get $spine_sinks free]] free, [llength [dict get $spine_sinks gated]] gated"
if {[llength $spine_pins] == 0} {
  error "cts: no register traces back to the spine root"
}

# Add buffers to a chain ahead of a clock input, or take the chain's own buffers off again
proc chain_delay {input count prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [[$input getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}[incr ::chain_buffers]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x [expr {$y + 270}]
    $buffer setPlacementStatus PLACED
    set feed [$input getNet]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
  }
  for {set index 0} {$index > $count} {incr index -1} {
    set net [$input getNet]
    set buffer [[$net getFirstOutput] getInst]
    if {![string match ${prefix}* [$buffer getName]]} {
      break
    }
    set feed [[$buffer findITerm A] getNet]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Bring the spine's registers and the partitions' registers together
# The spine's registers are timed against the partitions' at every boundary, so they are set to
# arrive with the partitions' own registers on average. Each pass adds buffers to a chain ahead of
# the spine root when the spine is early, and ahead of the four row taps when it is late, or takes
# some off the other chain first, by the step that the chain's buffers measure. The taps' chains
# serve where the spine's leaves cannot come down to the partitions' registers at their strongest
# sizes.
set step 25.0
set chain_buffers 0
set root_input [[$block findInst clk_spine] findITerm A]
set tap_inputs [lmap row {x y z t} {[$block findInst clk_tap_$row] findITerm A}]
set chains {spine 0 taps 0}
for {set pass 0} {$pass < 3} {incr pass} {
  set partition [partition_arrival]
  set free [mean_arrival [dict get $spine_sinks free]]
  set gated [mean_arrival [dict get $spine_sinks gated]]
  set spine [mean_arrival $spine_pins]
  set count [expr {int(round(($partition - $spine) / $step))}]
  puts [format "spine pass %d: partitions %.1f ps, spine registers %.1f ps (free %.1f, gated %.1f), %+d delay buffers" \
    $pass $partition $spine $free $gated $count]
  if {$count == 0} {
    break
  }
  set spine_count [expr {$count > 0 ? $count - min($count, [dict get $chains taps]) : -min(-$count, [dict get $chains spine])}]
  set taps_count [expr {$spine_count - $count}]
  chain_delay $root_input $spine_count clk_delay_
  foreach input $tap_inputs {
    chain_delay $input $taps_count clk_tap_delay_
  }
  dict incr chains spine $spine_count
  dict incr chains taps $taps_count
  detailed_placement -max_displacement $max_displacement
}
puts "delay chains: [dict get $chains spine] buffers ahead of the spine root, [dict get $chains taps] ahead of each tap"

# Balance the spine's leaf drivers again, to the partitions' registers
# The delay chains and legalization move the leaves' arrivals: after them, a spine register on the
# partition boundary was clocked 65 ps before the spine's mean in the trial r29.
balance_spine_leaves $spine_leaves $leaf_sizes [partition_arrival] 2

# Route the trunk at double spacing
# At double width too, the trunk broke the wide-wire rules (widths an even multiple of the minimum,
# and bends) on M4, M5 and M7 (run r26).
create_ndr -name trunk -spacing {M4:M7 *2}
foreach net [list $root_net $root_out $middle_out $south_out $north_out {*}[dict values $tap_nets]] {
  assign_ndr -ndr trunk -net [$net getName]
}

# Delay the scan hops that the tree leaves short of hold
# The chains are stitched by location before the tree, so a hop can run from a register on one branch
# to one on another that is clocked later. After the tree of run r20's trial, 1,309 of the 1,756 hold
# misses were such hops in shift mode, and hold repair, which takes one endpoint at a time and times
# the whole design after each, had not finished after 40 minutes. Each short hop gets a string of
# buffers here, sized from one timing update; hold repair takes what is left.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
set hop_report [file join $reports cts_scan_hops.txt]
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end \
  > $hop_report
set hop_step 12.0
set hop_margin 6.0
set hops 0
set hop_buffers 0
set report_file [open $hop_report]
while {[gets $report_file line] >= 0} {
  if {![regexp {^(\S+/SI) \(SDFH\S+\)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin_name slack]} {
    continue
  }
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "cts: scan hop $pin_name not found"
  }
  set count [expr {int(ceil((-$slack + $hop_margin) / $hop_step))}]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr hops
  for {set index 0} {$index < $count} {incr index} {
    incr hop_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name scan_hold_$hop_buffers -net_name scan_hold_${hop_buffers}_net
  }
}
close $report_file
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts "scan hops short of hold: $hops, given $hop_buffers buffers"
