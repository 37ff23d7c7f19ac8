# gardena_rtr settings for the fix stage alone, so that changing them restarts no earlier stage

# Launch registers clocked from the net ahead of their leaf driver, about 30 to 50 ps earlier
# On the ECO database of run r37, 27 of the 31 endpoints that missed setup (worst -26.0 ps, all in
# the allocator) were launched by these three registers, which sit at the end of the spine's leaf
# delay chains (460 to 474 ps at SS). Their own inputs keep 54 ps or more at setup, and the scan
# hops and short paths that they launch lose hold, which the hold repair below restores.
# On r39c's ECO database output 4's link_up register, clocked 477 ps late, launched four of the ten
# worst paths (-36.8 ps to -24.2 ps, into the inputs' skip registers).
set fix_early_registers {
  u_spine.u_alloc.g_output[8].u_output.link_up_reg
  u_spine.u_alloc.g_output[1].u_output.private_free[0]_reg
  u_spine.u_alloc.g_input[8].u_input.skip_none[1]_reg
  u_spine.u_alloc.g_output[4].u_output.link_up_reg
}

# Keep those that the netlist has and whose new clock stays after the partitions' earliest register
# A register taken ahead of its leaf driver arrives 30 to 50 ps earlier. The tree sets the spine's
# leaves among the partitions' registers, so such a register could become the earliest of both levels
# and widen the skew across them. A name that the RTL no longer has is passed over too.
set view [open build/rtr_link/views/rtr_link_ss.lib]
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.eE+-]+)"\)} \
    [read $view] -> partition_insertion]} {
  error "fix: no min_clock_tree_path in the partition's SS view"
}
close $view
set partition_earliest 1e30
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtr_link"} {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set partition_earliest [expr {min($partition_earliest, $arrival + $partition_insertion)}]
  }
}
set kept {}
foreach name $fix_early_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set driver [expr {$inst eq "NULL" ? "NULL" : [[[$inst findITerm CLK] getNet] getFirstOutput]}]
  set input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
  if {$input eq "NULL"} {
    puts "fix: $name is no register behind a leaf buffer, passed over"
    continue
  }
  set arrival [get_property [get_pins [$input getName]] arrival_max_rise]
  if {$arrival < $partition_earliest} {
    puts [format "fix: %s would be clocked at %.1f ps, before the partitions' earliest register at %.1f ps, passed over" \
      $name $arrival $partition_earliest]
    continue
  }
  lappend kept $name
}
set fix_early_registers $kept

# Useful skew for what misses after that, with the ECO stage's settings (flow/gardena_rtr/eco.tcl)
# The registers that output 7's owned bits feed missed by up to 8.7 ps, and owned's own inputs keep
# only 38 ps, too little to clock them earlier.
set fix_useful_skew 1
set skew_buffer BUFx4_ASAP7_75t_L
set skew_delay_ss 30
set skew_delay_ff 18
set skew_margin 5
set skew_endpoints 300

# Route every net afresh
# r39c's fix stopped ten minutes into its detailed route with DRT-1231 at
# u_spine.u_node.u_pool.g_entry[12].tail_reg/D, a pin whose net kept its wires.
set fix_clear_all 1

# Split the clock leaves that the routed wire slews past the limit
# Sign-off holds clock pins to 60 ps at TT. On r41's 11_swap database the registers behind two copies
# of node-pool entry gates slewed up to 61.9 ps and 55.6 ps at TT, 74.1 ps and 70.6 ps at SS, on
# gates already at the strongest size (ICGx5 in SLVT): the tree stage had held them to 56 ps at SS
# on placement parasitics. The stage's own extraction read the same slews as sign-off's at both
# corners there, and TT read 0.79 to 0.84 of SS at the worst pins, so 64 ps at SS is about 54 ps at
# TT. A leaf driver over the limit gets a copy on the same inputs, placed among the half of its
# registers, split by place, that lies farther from it; that half moves to a net of the copy's own.
# Every net is then routed afresh, and hold is repaired on the new arrivals.
source flow/clock_leaves.tcl
set fix_leaf_slew_limit 64.0
set fix_leaf_splits 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    set output_pin GCLK
  } elseif {[regexp {^clkbuf_(spine|ref)_[0-9]+} [$inst getName]]} {
    set output_pin Y
  } else {
    continue
  }
  set output_net [[$inst findITerm $output_pin] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  set sinks {}
  set pins {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[leaf_inst_center [$iterm getInst]]]
      lappend pins [get_pins [$iterm getName]]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set slew [leaf_worst_slew $pins]
  if {$slew <= $fix_leaf_slew_limit} {
    continue
  }
  lassign [leaf_split_sinks $sinks [expr {([llength $sinks] + 1) / 2}]] first second
  lassign [leaf_inst_center $inst] x y
  set distances {}
  foreach group [list $first $second] {
    set total 0.0
    foreach sink $group {
      set total [expr {$total + abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
    }
    lappend distances [expr {$total / [llength $group]}]
  }
  set moved [expr {[lindex $distances 1] >= [lindex $distances 0] ? $second : $first}]
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_fix_split[incr fix_leaf_splits]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  leaf_drive_group $copy $output_pin [$output_net getName]_fix_split$fix_leaf_splits $moved
  puts [format "fix: clock leaf %s (%s) slews %.1f ps at SS over %d registers; %d moved to %s" \
    [$inst getName] $master_name $slew [llength $sinks] [llength $moved] [$copy getName]]
}
puts "fix: $fix_leaf_splits clock leaves split at $fix_leaf_slew_limit ps of slew at SS"
