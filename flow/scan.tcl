# Scan insertion

# Follow a net back through clock gates and buffers to its root
proc scan_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      break
    }
  }
  return $net
}

# Swap each core-clock flop for the scan flop of the same drive
# swapMaster refuses masters with more pins (ODB-0045), so each flop is rebuilt under its own name.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set source [get_full_name [get_property [get_clocks clk_core] sources]]
  if {[regexp {^(.*)/([^/]*)$} $source -> inst_name pin_name]} {
    set core_net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  } else {
    set core_net [[$block findBTerm $source] getNet]
  }
  set enable_net [[$block findBTerm scan_en] getNet]
  set report [open $::reports/scan_swap.txt w]
  set swapped 0
  set excluded {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|ASYNC_DFF|SDF)} $master]} {
      continue
    }
    set root [scan_root [[$inst findITerm CLK] getNet]]
    if {![regexp {^DFFHQNx(\d)(_.*)$} $master -> drive suffix] || $root ne $core_net} {
      set reason [expr {$root ne $core_net ? "clock [$root getName]" : "cell $master"}]
      puts $report [format "excluded %-36s %s" $reason [$inst getName]]
      dict incr excluded $reason
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx$drive$suffix] $name]
    $scan setLocation $x $y
    $scan setOrient $orient
    $scan setPlacementStatus $status

    # Keep the flop in its placement guide
    # Without this the top's node guide lost 5,600 of its 5,700 cells (run r16).
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict set nets SE $enable_net
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  set total [tcl::mathop::+ 0 {*}[dict values $excluded]]
  puts $report "swapped $swapped, excluded $total"
  dict for {reason count} $excluded {
    puts $report "excluded for $reason: $count"
  }
  close $report
  puts "scan_swap: $swapped flops swapped, $total left off the chains (reports/scan_swap.txt)"
}

# Remove the cells that only drove a net that is now unread
proc scan_remove_dead {net} {
  if {[$net getBTermCount] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [[$net getFirstOutput] getInst]
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    return
  }
  set upstream NULL
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set upstream [[$inst getFirstInput] getNet]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$upstream ne "NULL"} {
    scan_remove_dead $upstream
  }
}

# Stitch the scan flops into chains by location
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }

  # Order them in bands of rows, alternately left and right
  set count [llength $flops]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {max(1, round(sqrt([$core dx] * double([$core dy]) / $count) / $row_height)) * $row_height}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

  # Cut the order into chains that differ by one flop at most
  # The level's own chains take the last scan ports; at the top the partitions' come first.
  set ports [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {scan_in\[*}]]
  set report [open $::reports/scan_chains.txt w]
  puts $report [format "%-6s %-7s %-48s %s" chain length head tail]
  set start 0
  for {set chain [expr {$ports - $chains}]} {$chain < $ports} {incr chain} {
    set length [expr {$count / $chains + ($chain - $ports + $chains < $count % $chains)}]
    set members [lmap item [lrange $ordered $start [expr {$start + $length - 1}]] {lindex $item 0}]
    incr start $length

    # End the chain on the member nearest its scan_out pin
    # The last stage drives the port in both modes, and a tail across the block missed the
    # functional output budget by 62 ps; the extra hop it makes is timed only in shift mode. A flop
    # that already drives a port is passed over, so that no two ports share a net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest 0
    set best 1e15
    for {set index 0} {$index < [llength $members]} {incr index} {
      set output [[[lindex $members $index] findITerm QN] getNet]
      if {$output ne "NULL" && [$output getBTermCount] > 0} {
        continue
      }
      lassign [[lindex $members $index] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set members [concat [lreplace $members $nearest $nearest] [list [lindex $members $nearest]]]

    # Keep a synchronizer's first stage off the chain's end
    if {[string match *sync*stage1* [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$input getName]]
      $input connect $net
    }
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $net
      } elseif {[$net getBTermCount] > 0} {
        # Give a port that a chain member drives a buffer of its own
        # Sign-off wants nothing but a buffer between a port and logic. The next flop's scan input
        # on the port's net broke that (sp_link_up, run r13), and so did a buffer for the hop
        # beside the port (run r15). The port keeps its net, whose name the netlist gives the port,
        # and the flop moves to a new one; moving the port instead left two nets of the port's name
        # in the written netlist (run r18).
        set port_net $net
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        foreach iterm [$port_net getITerms] {
          $iterm disconnect
          $iterm connect $net
        }
        set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] \
          scan_port_buffer_[incr ::scan_port_buffers]]
        lassign [$inst getLocation] x y
        $port_buffer setLocation $x $y
        $port_buffer setPlacementStatus PLACED
        [$port_buffer findITerm A] connect $net
        [$port_buffer findITerm Y] connect $port_net
        [$port_buffer findITerm VDD] connect [$block findNet VDD]
        [$port_buffer findITerm VSS] connect [$block findNet VSS]
        $port_net setDoNotTouch 1
      }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
      scan_remove_dead $tied
    }

    # Drive the port from a buffer of its own beside the pin
    # Repair removes buffers between a flop and its port, which would put two ports on one net, so
    # the port's net is marked dont_touch, which keeps the buffer. The buffer itself is not: repair
    # must be free to buffer the net into its input (RSZ-3006 at the top otherwise). Its supply pins
    # are connected here.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_out_buffer_$chain]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $port_net setDoNotTouch 1
    puts $report [format "%-6d %-7d %-48s %s" $chain $length [[lindex $members 0] getName] [[lindex $members end] getName]]
  }

  # Check the clock gates' test enables
  set enable_net [[$block findBTerm scan_en] getNet]
  set gates 0
  set elsewhere {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
      if {[scan_root [[$inst findITerm SE] getNet]] ne $enable_net} {
        lappend elsewhere [$inst getName]
      }
    }
  }
  puts $report "clock gates: $gates, test enable on scan_en: [expr {$gates - [llength $elsewhere]}]"
  foreach name $elsewhere {
    puts $report "clock gate test enable not on scan_en: $name"
  }
  close $report
  puts "scan_stitch: $count flops in $chains chains (reports/scan_chains.txt)"
}

# Return the flop whose scan input a net drives, or NULL
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Reorder each chain so that neighbours share a leaf clock net
# A hop whose two flops hang on different leaves sees their skew, and at FF the 33 ps from clock to
# QN then leave less than the hold margin. Each chain keeps its flops, its first input and its last
# flop, which drives the scan output. The leaves are visited nearest first, and the flops of one
# leaf in a row.
proc scan_reorder_by_clock {} {
  set block [ord::get_db_block]
  set report [open $::reports/scan_reorder.txt w]
  set hops_before 0
  set hops_after 0
  foreach port [$block getBTerms] {
    if {![string match {scan_in\[*} [$port getName]] || [$port getNet] eq "NULL"} {
      continue
    }

    # Trace the chain
    set head_net [$port getNet]
    set members {}
    set net $head_net
    while {[set inst [scan_next $net]] ne "NULL"} {
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $members] < 3} {
      continue
    }
    set tail [lindex $members end]
    set body [lrange $members 0 end-1]

    # Group the flops by leaf clock net
    set leaves {}
    foreach inst $body {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    foreach inst [lrange $members 1 end] previous [lrange $members 0 end-1] {
      if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        incr hops_before
      }
    }

    # Visit the leaves nearest first from the scan input, and each leaf's flops nearest first
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set order {}
    while {[dict size $leaves]} {
      set best 1e15
      dict for {name insts} $leaves {
        foreach inst $insts {
          lassign [$inst getLocation] ix iy
          set distance [expr {abs($ix - $x) + abs($iy - $y)}]
          if {$distance < $best} {
            set best $distance
            set nearest $name
          }
        }
      }
      set insts [dict get $leaves $nearest]
      dict unset leaves $nearest
      while {[llength $insts]} {
        set best 1e15
        set index 0
        foreach inst $insts {
          lassign [$inst getLocation] ix iy
          set distance [expr {abs($ix - $x) + abs($iy - $y)}]
          if {$distance < $best} {
            set best $distance
            set pick $index
          }
          incr index
        }
        set inst [lindex $insts $pick]
        set insts [lreplace $insts $pick $pick]
        lappend order $inst
        lassign [$inst getLocation] x y
      }
    }
    lappend order $tail

    # Connect the scan inputs in the new order
    set net $head_net
    foreach inst $order {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $net
      set net [[$inst findITerm QN] getNet]
    }
    foreach inst [lrange $order 1 end] previous [lrange $order 0 end-1] {
      if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        incr hops_after
      }
    }
    puts $report [format "%-14s %5d flops" [$port getName] [llength $order]]
  }
  puts $report "hops between leaf clock nets: $hops_before before, $hops_after after"
  close $report
  puts "scan_reorder_by_clock: hops between leaf clock nets $hops_before before, $hops_after after"
}
