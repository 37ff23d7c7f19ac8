# rtr_link clock tree

# Take the SRAMs off the clock before the tree is built
# The tree builder puts macros on a tree of their own that arrives about 130 ps before the
# registers, which then need several hold buffers on every SRAM input. Each SRAM's clock pin
# joins the register tree's nearest leaf afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      lappend sram_clocks $iterm
    }
  }
}

# Build one tree from clk over the flops and clock gates
# Small clusters and strong leaf buffers keep the clock pin slew under 60 ps at TT.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30
repair_clock_nets

# Give each SRAM a clock buffer of its own, beside its clock pins, fed from the input of the
# register tree's nearest leaf buffer
# The buffer stands level with that leaf, so the SRAM's clock arrives with the leaf's registers.
# Hung on a leaf's output instead (run r09), the pins were 25 to 35 um from the leaf, two SRAMs
# shared it with 14 registers, and their clock slew reached 150 ps at TT against the 60 ps limit.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
    lappend leaves $inst
  }
}
set sram_pins {}
foreach iterm $sram_clocks {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
set index 0
dict for {sram_name iterms} $sram_pins {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set pin_box [$iterm getBBox]
    lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set pin_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set pin_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_sram_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "sram clock: %s on clkbuf_sram_%d, fed from %s's input %.1f um away" $sram_name $index \
    [$nearest getName] [expr {$best / 1000.0}]]
  incr index
}
