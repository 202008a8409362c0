# Clock tree reports and repairs

# List the clock nets below a net, through clock buffers and inverters only
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the leaf buffer below a root net nearest a point
# A leaf buffer clocks at least one flop directly.
proc nearest_leaf_buffer {root x y} {
  set best ""
  set best_distance 0
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {!$flops} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clocks: no leaf buffer below [$root getName]"
  }
  return $best
}

# Clock the state banks from the register tree
# Each bank gets a buffer of its own at the mouth of its channel, below the bank row, because its clock pin lies
# 40 um up the channel with 25 fF of input. The buffer shares its input with the nearest leaf buffer, so that the
# banks are clocked close to the registers.
proc hang_banks {banks root buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  foreach inst $banks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]

    # Place the buffer at the channel's mouth
    set y [expr {[[$inst getBBox] yMin] - 3 * $dbu}]
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED

    # Connect it beside the nearest leaf buffer
    set leaf [nearest_leaf_buffer $root $x $y]
    set source [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts "clocks: [$inst getName] clocked from [$source getName] beside [$leaf getName]"
  }
}

# List the clock pins of the registers on port paths
# These are the flops that an input other than the clock and scan reaches, and those that reach an output
# other than scan_out.
proc port_register_pins {} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|scan_)}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_}]
  set names {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat -trace_arcs timing] {
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat -trace_arcs timing] {
    if {[get_property $pin is_register_clock]} {
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set pins {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Measure a clock pin's rising arrival at one corner, midway between early and late, in ps
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "clocks: [get_full_name $pin] has no propagated clock at $corner"
  }
  expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

# List the delay buffers that the tree builder chained ahead of a clock pin
proc delay_chain {pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    if {[string match delaybuf_* [$inst getName]]} {
      lappend chain $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Remove a buffer and join its loads to its input net
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Trim the delay chains ahead of the port registers
# The tree builder delays the register branches with chains of buffers to meet the gated branches below the
# unit clock gates, and overshoots: the port registers came out 10 to 25 ps after the mean. A buffer is taken
# out of a chain while the port registers below it stay later than the mean by over half its delay at both
# corners.
proc trim_delay_chains {} {
  while {1} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means [dict create]
    foreach corner {slow fast} {
      dict set means $corner [mean_clock_arrival clk $corner]
    }
    set groups [dict create]
    foreach pin [port_register_pins] {
      set chain [delay_chain $pin]
      if {[llength $chain]} {
        dict lappend groups $chain $pin
      }
    }
    set trimmed 0
    dict for {chain pins} $groups {
      set inst [lindex $chain end]
      set late 1
      foreach corner {slow fast} {
        set delay [expr {[clock_arrival [get_pins [$inst getName]/Y] $corner] - \
          [clock_arrival [get_pins [$inst getName]/A] $corner]}]
        set offset 0.0
        foreach pin $pins {
          set offset [expr {$offset + [clock_arrival $pin $corner] - [dict get $means $corner]}]
        }
        set offset [expr {$offset / [llength $pins]}]
        if {$offset < $delay / 2} {
          set late 0
        }
      }
      if {$late} {
        puts [format "clocks: %s taken out ahead of %d port registers" [$inst getName] [llength $pins]]
        remove_clock_buffer $inst
        incr trimmed
      }
    }
    if {!$trimmed} break
  }
}

# Measure the mean offset of clock pins from the registers' mean arrival, at the slow and fast corners
proc mean_offsets {pins} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set offsets {}
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_arrival $pin $corner] - $mean}]
    }
    lappend offsets [expr {$sum / [llength $pins]}]
  }
  return $offsets
}

# Add a clock buffer ahead of some loads of a net, and keep it if it brings pins nearer the mean
# The buffer is kept when the larger of the pins' mean offsets at the two corners shrinks, and the kept buffer
# is returned.
proc try_delay {net loads pins name} {
  set before [tcl::mathfunc::max {*}[lmap offset [mean_offsets $pins] {expr {abs($offset)}}]]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
    -buffer_name $name -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]]
  set after [tcl::mathfunc::max {*}[lmap offset [mean_offsets $pins] {expr {abs($offset)}}]]
  if {$after < $before} {
    puts [format "clocks: %s kept, port registers %.1f ps from the mean, from %.1f" [$inst getName] $after $before]
    return $inst
  }
  remove_clock_buffer $inst
  return ""
}

# Centre the port registers on the mean
# The port registers hang on their own branch below the root gate, and came out 15 to 25 ps after the mean
# where their leaf buffers are far from the branch's root. The gated branches are delayed by a buffer while that
# brings the port registers nearer the mean on average, and then each leaf of port registers that is still
# early gets a buffer ahead of them.
proc centre_port_registers {root} {
  set groups [dict create]
  foreach pin [port_register_pins] {
    dict lappend groups [[sta::sta_to_db_pin $pin] getNet] $pin
  }
  set pins [concat {*}[dict values $groups]]

  # Delay the gated branches
  set port_iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
  set gated {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $port_iterms $iterm] >= 0} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set below [tree_nets [[$inst findITerm Y] getNet]]
      if {[llength [lmap net $below {expr {[dict exists $groups $net] ? $net : [continue]}}]]} continue
    }
    lappend gated $iterm
  }
  while {[set buffer [try_delay $root $gated $pins clkbuf_gated]] ne ""} {
    set gated [list [$buffer findITerm A]]
  }

  # Delay the early leaves
  dict for {net leaf_pins} $groups {
    lassign [mean_offsets $leaf_pins] slow fast
    if {$slow >= 0 || $fast >= 0} continue
    set loads [lmap pin $leaf_pins {sta::sta_to_db_pin $pin}]
    set name clkbuf_port_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]
    try_delay $net $loads $leaf_pins $name
  }
}

# Report the port registers' arrivals against the mean, and the clock slew
# Each port register must lie within 30 ps of the mean at every corner. The report stops the flow when none is
# found, because a port budget then has no register to count from.
proc report_port_registers {label} {
  sta::worst_slack_cmd max
  set pins [port_register_pins]
  if {![llength $pins]} {
    error "clocks: no port registers found"
  }
  set file [open $::build_dir/reports/${label}_clocks.rpt w]
  set worst 0.0
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set early 0.0
    set late 0.0
    foreach pin $pins {
      set offset [expr {[clock_arrival $pin $corner] - $mean}]
      puts $file [format "%s %s %.1f" $corner [get_full_name $pin] $offset]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
    }
    set worst [expr {max($worst, -$early, $late)}]
    puts [format "clocks: %s %s, mean insertion %.1f ps, %d port registers from %+.1f to %+.1f ps of it" \
      $label $corner $mean [llength $pins] $early $late]
  }
  close $file

  # Find the spread of all flops' arrivals, and the worst clock slew at flops and at macros
  set slews [dict create flop 0.0 macro 0.0]
  set flops {}
  foreach pin [sta::all_registers -clock_pins] {
    set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macro" : "flop"}]
    dict set slews $kind [expr {max([dict get $slews $kind], [get_property $pin slew_max])}]
    if {$kind eq "flop"} {
      lappend flops $pin
    }
  }
  foreach corner {slow fast} {
    set arrivals [lmap pin $flops {clock_arrival $pin $corner}]
    puts [format "clocks: %s %s, flops clocked from %.1f to %.1f ps" $label $corner \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  puts [format "clocks: %s worst port register %.1f ps from the mean, clock slew up to %.1f ps at flops, %.1f ps at macros" \
    $label $worst [dict get $slews flop] [dict get $slews macro]]
  return $worst
}

# Report setup and hold at both corners, and the electrical checks
proc report_stage_timing {label} {
  set report $::build_dir/reports/${label}_timing.rpt
  puts [format "timing: %s setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at fast, %.1f ps at slow" \
    $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
  report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1 > $report
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  puts "timing: paths in $report"
}
