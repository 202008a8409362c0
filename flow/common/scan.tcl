# Scan insertion

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Replace an instance's master and keep its name, place, group and connections
# swapMaster refuses masters with other pins, and the scan twin has two more.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set group [$inst getGroup]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $inst
}

# Order a chain's flops along a U
# Flops in the western half of the strip run north, those in the eastern half run south, so the chain starts and
# ends near the south edge, where its scan pins are.
proc order_strip {flops} {
  set sorted [lsort -integer -index 1 $flops]
  set middle [expr {[llength $sorted] / 2}]
  set north [lsort -integer -index 2 [lrange $sorted 0 [expr {$middle - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $sorted $middle end]]
  return [concat $north $south]
}

# Swap the flops for scan flops and stitch them by location
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. Flops are cut into equal strips from west
# to east, one chain per strip, numbered from first_chain. A chain never ends on a flop that matches last_exclude
# (a synchronizer's first stage), because the crossing check does not allow it. With members given, only the
# flops of those names are chained, so that each clock domain gets chains of its own.
proc insert_scan {chain_count chain_limit {last_exclude {}} {first_chain 0} {members {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Swap the flops
  set wanted [dict create]
  foreach name $members {
    dict set wanted $name 1
  }
  set flops {}
  set others 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict size $wanted] && ![dict exists $wanted [$inst getName]]} continue
    if {[regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $name {SDFH\1} twin_name]} {
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} {
        error "scan: no scan twin $twin_name for [$inst getName]"
      }
      set inst [replace_master $inst $twin]
      set location [$inst getLocation]
      lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      incr others
      puts "scan: [$inst getName] ($name) is left out of the chains"
    }
  }
  set flop_count [llength $flops]
  if {$flop_count > $chain_count * $chain_limit} {
    error "scan: $flop_count flops exceed $chain_count chains of $chain_limit"
  }
  puts "scan: swapped $flop_count flops, $others sequential cells left out"

  # Connect the scan enable
  set enable_net [[$block findBTerm scan_en] getNet]
  foreach entry $flops {
    [[lindex $entry 0] findITerm SE] connect $enable_net
  }

  # Stitch the chains
  set flops [lsort -integer -index 1 $flops]
  set chains {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set first [expr {$index * $flop_count / $chain_count}]
    set last [expr {($index + 1) * $flop_count / $chain_count - 1}]
    set order [order_strip [lrange $flops $first $last]]
    set insts [lmap entry $order {lindex $entry 0}]
    set end [lindex $insts end]
    foreach pattern $last_exclude {
      if {[string match $pattern [$end getName]]} {
        set insts [linsert [lrange $insts 0 end-1] end-1 $end]
        break
      }
    }

    # Connect scan_in to the first flop and each QN to the next flop's SI
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_term connect $net
    }
    foreach inst $insts {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
    }

    # Drive scan_out from the last flop through a port buffer
    # Synthesis ties scan_out low. A buffer on that tie moves onto the chain, and a bare tie cell is replaced
    # by a new port buffer beside the pin.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_term getNet]
    set driver [net_driver $out_net]
    if {$driver eq ""} {
      error "scan: scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_name [[$driver_inst getMaster] getName]
    if {[string match BUF* $driver_name]} {
      set buffer_input [$driver_inst findITerm A]
      set old_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $net
      remove_dead_driver $old_net
    } elseif {[string match TIE* $driver_name] && [llength [$out_net getITerms]] == 1} {
      lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_master buffer_in buffer_out
      set location [$driver_inst getLocation]
      odb::dbInst_destroy $driver_inst
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      [$buffer findITerm $buffer_in] connect $net
      [$buffer findITerm $buffer_out] connect $out_net
    } else {
      error "scan: scan_out\[$chain\] is driven by $driver_name, neither a buffer nor a tie of its own"
    }

    lappend chains $insts
    puts "scan: chain $chain has [llength $insts] flops, from [[lindex $insts 0] getName] to [[lindex $insts end] getName]"
  }
  return $chains
}

# Remove a tie cell and its net once nothing reads them
proc remove_dead_driver {net} {
  if {$net eq "NULL"} return
  if {[llength [$net getBTerms]]} return
  set driver [net_driver $net]
  if {[llength [$net getITerms]] > 1} return
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Find the next flop of a chain on a net
# Repair may have put buffers between a flop's QN and the next flop's SI, so the search goes through buffers.
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $inst
      }
      if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return ""
}

# Remove buffers that drive nothing
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Reorder each chain by clock leaf
# Once the tree is built, the flops of one leaf buffer follow each other in their chain, so that most shift paths
# launch and capture on the same leaf and need no hold buffer. The leaves are then chained greedily from the
# scan input: the next leaf is the one nearest the last, where each ps by which its clock arrives later than the
# last leaf's, beyond a few ps that the flop's own delay covers, counts as one um more. Flops keep their order
# within a leaf.
proc reorder_chains {chain_count corner {first_chain 0} {last_exclude {}}} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set allowance 5.0

  # Time the tree, then plan every chain before any is changed
  sta::worst_slack -max -corner $corner
  set plans {}
  for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_driver [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$out_driver eq ""} {
      error "scan: scan_out\[$chain\] has no driver"
    }
    set tail [[$out_driver getInst] findITerm A]
    if {$tail eq "NULL"} {
      error "scan: scan_out\[$chain\] is not driven by a buffer"
    }

    # Walk the chain
    set insts {}
    set net [$in_term getNet]
    while {[set inst [scan_successor $net]] ne ""} {
      lappend insts $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $insts] < 2} {
      error "scan: chain $chain has [llength $insts] flops"
    }

    # Group the flops by leaf, with each leaf's centre and clock arrival
    set members [dict create]
    foreach inst $insts {
      dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set leaves {}
    dict for {leaf flops} $members {
      set x 0.0
      set y 0.0
      set arrival 0.0
      foreach inst $flops {
        lassign [$inst getLocation] left bottom
        set x [expr {$x + $left / $dbu}]
        set y [expr {$y + $bottom / $dbu}]
        set arrival [expr {$arrival + [clock_arrival [get_pins [$inst getName]/CLK] $corner]}]
      }
      set count [llength $flops]
      lappend leaves [list [expr {$x / $count}] [expr {$y / $count}] [expr {$arrival / $count}] $flops]
    }

    # Chain the leaves
    set box [$in_term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set arrival 1e9
    set order {}
    while {[llength $leaves]} {
      set best -1
      set best_cost 1e12
      set index 0
      foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y leaf_arrival
        set cost [expr {abs($leaf_x - $x) + abs($leaf_y - $y) + max(0.0, $leaf_arrival - $arrival - $allowance)}]
        if {$cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
        incr index
      }
      lassign [lindex $leaves $best] x y arrival flops
      lappend order {*}$flops
      set leaves [lreplace $leaves $best $best]
    }
    set end [lindex $order end]
    foreach pattern $last_exclude {
      if {[string match $pattern [$end getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 $end]
        break
      }
    }
    lappend plans [list $chain [[[lindex $insts 0] findITerm SI] getNet] $order $tail [dict size $members]]
  }

  # Stitch the chains again
  # The first flop takes the net that the old first flop's SI was on, which keeps any port buffer ahead of it.
  set links 0
  set leaf_links 0
  foreach plan $plans {
    lassign $plan chain net order tail leaf_count
    set previous ""
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      if {$previous ne "" && [[[$previous findITerm CLK] getNet] getName] eq [[[$inst findITerm CLK] getNet] getName]} {
        incr leaf_links
      }
      incr links
      set previous $inst
      set net [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
    puts "scan: chain $chain reordered over $leaf_count leaves"
  }
  set removed [remove_dead_buffers]
  puts [format "scan: %d of %d shift links within one leaf, %d buffers left without loads removed" $leaf_links \
    $links $removed]
}
