# rtr_link clock tree

# The tree ends in one level of leaf drivers, each within a few microns of its registers: a clock
# gate for gated registers, a buffer for free registers, the SRAMs and the forwarded clock. The
# tree builder then balances only the leaf drivers' inputs on the clk net. Left to itself it put
# each gate's branch below the gate and balanced neither the branches against each other nor
# against the free registers, which spread the arrivals over 164 to 191 ps at SS (run r08).
source flow/clock_leaves.tcl
source flow/scan.tcl
set leaf_group_size 14
set sram_buffer BUFx8_ASAP7_75t_L
set sram_buffer_offset 6.0

# Give each SRAM clock pin a leaf buffer of its own, south of the pin
# A two-port SRAM's clock pins load about 46 fF each. With one buffer on both pins, the buffer's own
# current dropped 3.79 mV on VSS at the pins' row and 4.11 mV 6 um further south, against the
# partition's 3.5 mV (run r28, passes 2 and 3), so each pin has its own buffer, in rows 4 um apart.
set clock_net [$block findNet clk]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
set index 0
set previous ""
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $sram_pins] {
  set box [$iterm getBBox]
  set sinks [list [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] clkbuf_sram_$index]
  [$buffer findITerm A] connect $clock_net
  leaf_drive_group $buffer Y clknet_sram_$index $sinks
  set offset [expr {[$iterm getInst] eq $previous ? $sram_buffer_offset + 4.0 : $sram_buffer_offset}]
  lassign [$buffer getLocation] x y
  $buffer setLocation $x [expr {$y - [ord::microns_to_dbu $offset]}]
  set previous [$iterm getInst]
  incr index
}
puts "leaf drivers: $index SRAM buffers"

# Hang the registers and clock gates on leaf drivers, and reorder the chains along them
clock_leaves $clock_net clkbuf_regs $leaf_group_size ICGx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
scan_reorder_by_clock
detailed_placement -max_displacement $max_displacement

# Build the tree over the leaf drivers
# The tree's buffers are SLVT, which takes about a quarter off the insertion delay at SS and with
# it the share of the 5% OCV derate that the clock paths carry.
clock_tree_synthesis -clk_nets clk -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25
repair_clock_nets

# Size the leaf drivers to one arrival
# Groups that stay early after sizing get a delay buffer ahead of their driver.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^clkbuf_(regs|sram)_} [$inst getName]]} {
    lappend leaves $inst
  }
}
size_leaf_drivers $leaves {
  ICG {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_R ICGx3_ASAP7_75t_L
    ICGx5_ASAP7_75t_R ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
    ICGx5_ASAP7_75t_SL}
  BUF {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_L
    BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
} 0.5 2
