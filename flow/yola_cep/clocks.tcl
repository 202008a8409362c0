# yola_cep clock tree reports and repairs

# List the clock nets below a net, through clock buffers and inverters only
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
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

# Find the tree buffer nearest a point whose output is early enough to tap
# The walk stops at clock gates, so the buffer is ungated. Its output must be at least lead ps ahead of the
# registers' mean at the slow corner, to leave room for the buffer that taps it and the wire to it.
proc nearest_tap {root x y lead} {
  set latest [expr {[register_mean slow] - $lead}]
  set best ""
  set best_distance 0
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    if {[clock_arrival [timing_pin $driver] slow] > $latest} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clocks: no tree buffer below [$root getName] is $lead ps ahead of the mean"
  }
  return $best
}

# Place a new buffer, beside a macro's pin or at the centre of some flops' pins
# A macro's buffer goes outside the edge that its pin lies on.
proc place_buffer {name master_name pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set inst [[lindex $pins 0] getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - 2 * $dbu - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + 2 * $dbu}]
    }
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Connect a new clock net from a buffer's output to some pins
proc drive_pins {buffer pins} {
  set net [odb::dbNet_create [ord::get_db_block] [regsub {^clkbuf_} [$buffer getName] clknet_]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return $net
}

# Group pins that lie within a distance of each group's first pin, in um
proc cluster_pins {pins distance} {
  set reach [expr {$distance * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set clusters {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [[lindex $clusters $i 0] getAvgXY] found seed_x seed_y
      if {abs($x - $seed_x) <= $reach && abs($y - $seed_y) <= $reach} {
        lset clusters $i end+1 $pin
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $pin]
    }
  }
  return $clusters
}

# Hang sinks on the tree and bring them level with the registers' mean
# Each group gets a buffer of its own, which taps the nearest tree buffer that is early enough, and delay
# buffers go ahead of it until its sinks reach the mean.
proc hang_sinks {groups root name} {
  set index 0
  foreach pins $groups {
    set buffer [place_buffer clkbuf_${name}_$index BUFx12_ASAP7_75t_L $pins]
    drive_pins $buffer $pins
    lassign [$buffer getLocation] x y
    set tap [nearest_tap $root $x $y 80.0]
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set sta_pins [lmap pin $pins {timing_pin $pin}]
    set measure [list mean_offsets $sta_pins {slow 0.0 fast 0.0}]
    set kept [level $buffer clkbuf_${name}_${index}_delay $measure]
    puts [format "clocks: %d sinks from %s hung on %s behind %d buffers, %s from the mean" [llength $pins] \
      [[[lindex $pins 0] getInst] getName] [$tap getName] $kept [format_offsets [{*}$measure]]]
    incr index
  }
}

# Feed the partitions' clock pins from the clock port
# The branch runs along the channel between the partition rows to its middle, with a repeater every 60 um. From
# there it drives a buffer midway between each column's two pins, and that drives a buffer beside each pin, so
# that the four pins lie at equal wire lengths. The branch is separate from the register tree, so that the pins
# can be delivered ahead of the registers.
proc feed_partitions {partitions port_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set height [$master getHeight]

  # Find the channel between the rows and the middle of the pins
  set rows [lsort -integer -unique [lmap inst $partitions {[$inst getBBox] yMin}]]
  if {[llength $rows] != 2} {
    error "clocks: expected the partitions in two rows, found [llength $rows]"
  }
  set lower_top 0
  set upper_bottom 0
  set columns [dict create]
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMin] == [lindex $rows 0]} {
      set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
      set upper_bottom [expr {$upper_bottom ? min($upper_bottom, [$box yMin]) : [$box yMin]}]
    }
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    dict lappend columns $pin_x $inst
  }
  set channel_y [expr {($lower_top + $upper_bottom) / 2}]
  set middle_x [expr {round([tcl::mathop::+ {*}[dict keys $columns]] / double([dict size $columns]))}]

  # Run repeaters from the port to the middle of the channel
  set port [lindex [$port_net getBTerms] 0]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set start_x [expr {[$port_box xMax] + 2 * $dbu}]
  set start_y [$port_box yMin]
  set length [expr {abs($middle_x - $start_x) + abs($channel_y - $start_y)}]
  set count [expr {max(1, int(ceil($length / (60.0 * $dbu))))}]
  set net $port_net
  for {set i 0} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    set run [expr {abs($middle_x - $start_x)}]
    if {$along <= $run} {
      set x [expr {$start_x + ($middle_x > $start_x ? 1 : -1) * $along}]
      set y $start_y
    } else {
      set x $middle_x
      set y [expr {$start_y + ($channel_y > $start_y ? 1 : -1) * ($along - $run)}]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_partitions_$i]
    $buffer setLocation [expr {round($x)}] [expr {round($y - $height / 2)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [drive_pins $buffer {}]
    if {$i == 0} {
      set root $buffer
    }
  }

  # Drive a buffer at each column, and one beside each pin
  dict for {pin_x insts} $columns {
    set column_y 0
    foreach inst $insts {
      set column_y [expr {$column_y + [lindex [[$inst findITerm clk] getAvgXY] 2] / double([llength $insts])}]
    }
    set column [odb::dbInst_create $block $master clkbuf_partitions_column_[lsearch [dict keys $columns] $pin_x]]
    $column setLocation [expr {round($pin_x - 2 * $dbu - [$master getWidth])}] [expr {round($column_y - $height / 2)}]
    $column setPlacementStatus PLACED
    [$column findITerm A] connect $net
    set column_net [drive_pins $column {}]
    foreach inst $insts {
      set pin [$inst findITerm clk]
      set buffer [place_buffer clkbuf_[$inst getName]_clk BUFx12_ASAP7_75t_L [list $pin]]
      [$buffer findITerm A] connect $column_net
      drive_pins $buffer [list $pin]
    }
  }
  return $root
}

# Read a partition's internal clock latency at one corner, in ps
# It is the mean clock arrival of the partition's port registers, which its views stage writes beside each
# timing view (NAME.latency beside NAME.lib). The view's earliest and latest clock-tree paths span every
# register, and their midpoint lay about 70 ps short of the port registers' mean, so it is read only to tell a
# built tree from ideal clocks. A view written before the partition's tree was built has ideal clocks inside,
# which shows as an earliest latency of 0. Its timing arcs then count from the pin, and the latency is 0. A view
# with a built tree and no latency file stops the stage.
proc partition_latency {master pin corner} {
  set files [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach file $files {
    if {[file extension $file] ne ".lib"} continue
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "cell \\(\"?$master\"?\\)" $text]} continue
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
      error "clocks: no time unit in $file"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      error "clocks: $file has no pin $pin"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set values {}
    foreach side {min max} {
      if {![regexp "timing_type : ${side}_clock_tree_path;\[^\"\]*values\\(\"(\[-0-9.e\]+)\"" $body -> value]} {
        error "clocks: $file gives no ${side}_clock_tree_path on $pin"
      }
      lappend values [expr {$value * $scale}]
    }
    lassign $values early late
    if {$early <= 0.0} {
      puts [format "clocks: %s %s view has ideal clocks inside (latest register at %.1f ps), latency taken as 0" \
        $master $corner $late]
      return 0.0
    }
    set latency_file [file rootname $file].latency
    if {![file exists $latency_file]} {
      error "clocks: $file has a built clock tree, and $latency_file is missing"
    }
    set channel [open $latency_file]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
    close $channel
    if {[llength $lines] != 1 || ![string is double -strict [string trim [lindex $lines 0]]]} {
      error "clocks: $latency_file holds no single latency figure"
    }
    set latency [string trim [lindex $lines 0]]
    puts [format "clocks: %s %s view, registers from %.1f to %.1f ps behind %s, port registers at %.1f ps" \
      $master $corner $early $late $pin $latency]
    return $latency
  }
  error "clocks: no Liberty view of $master at $corner"
}

# Measure a pin's rising clock arrival at one corner, midway between early and late, in ps
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock] && $path_corner eq $corner} {
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "clocks: [get_full_name $pin] has no propagated clock at $corner"
  }
  expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

# Note where the registers' mean lies behind the tree's root, at each corner
# Buffers added ahead of the root move every register alike, so the mean is then found from the root's arrival
# alone, which is much faster than measuring every register.
proc note_register_mean {root} {
  set ::register_root [timing_pin [$root findITerm A]]
  set ::register_lead [dict create]
  foreach corner {slow fast} {
    dict set ::register_lead $corner [expr {[mean_clock_arrival clk $corner] - [clock_arrival $::register_root $corner]}]
  }
}

# Give the registers' mean at one corner, in ps
proc register_mean {corner} {
  expr {[clock_arrival $::register_root $corner] + [dict get $::register_lead $corner]}
}

# Measure how far some pins lie from the registers' mean, at each corner, in ps
# The pins' mean arrival, plus a latency behind them, is compared with the mean of clk's registers.
proc mean_offsets {pins latencies} {
  sta::worst_slack_cmd max
  set offsets [dict create]
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    dict set offsets $corner [expr {$sum / [llength $pins] + [dict get $latencies $corner] - [register_mean $corner]}]
  }
  return $offsets
}

# Measure how far one partition's pin lies from the latest of the others, at each corner, in ps
proc pin_offsets {pin others} {
  sta::worst_slack_cmd max
  set offsets [dict create]
  foreach corner {slow fast} {
    set latest [tcl::mathfunc::max {*}[lmap other $others {clock_arrival $other $corner}]]
    dict set offsets $corner [expr {[clock_arrival $pin $corner] - $latest}]
  }
  return $offsets
}

# Give the larger size of two corners' offsets
proc worst_offset {offsets} {
  tcl::mathfunc::max {*}[lmap corner {slow fast} {expr {abs([dict get $offsets $corner])}}]
}

# Write two corners' offsets
proc format_offsets {offsets} {
  format "%+.1f ps at slow, %+.1f ps at fast" [dict get $offsets slow] [dict get $offsets fast]
}

# Find the timer's pin for a database pin
# The name is looked up whole, because the names of generated instances hold brackets that a pattern would read
# as a character class.
proc timing_pin {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clocks: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Remove a buffer that this flow added, given as the timer's instance
# remove_buffers with no instance strips every buffer, the clock tree too, so the buffer is handed over as an
# object and never as a name.
proc remove_added_buffer {buffer} {
  if {![sta::is_object $buffer] || [sta::object_type $buffer] ne "Instance"} {
    error "clocks: $buffer is not an instance"
  }
  rsz::remove_buffers_cmd [list $buffer]
}

# Add a buffer ahead of a cell's clock input, beside it, and return it as the timer's instance
proc delay_input {inst name {master BUFx4_ASAP7_75t_L}} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  lassign [$input getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master -load_pins [timing_pin $input] -buffer_name $name \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Add a buffer behind a clock gate, beside it, driving every load of its gated clock, and return it as the timer's
# instance
proc delay_output {inst name {master BUFx4_ASAP7_75t_L}} {
  set output [$inst findITerm GCLK]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [timing_pin $iterm]
    }
  }
  if {![llength $loads]} {
    error "clocks: [$inst getName] drives no load"
  }
  lassign [$output getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Add delay buffers ahead of a cell until a measure of early pins comes nearest zero
# The measure gives each corner's offset, negative while the pins are early. One buffer is added and its
# delay at each corner measured, and the count that leaves the smaller worst offset of the two corners is then
# made up at once. The buffer is taken out again when none serves better. The added buffers are returned.
proc delay_until_level {inst name measure {insert delay_input}} {
  set before [{*}$measure]
  set first [$insert $inst ${name}_0]
  set after [{*}$measure]
  set best 0
  set best_offset [worst_offset $before]
  for {set count 1} {$count <= 40} {incr count} {
    set offset [tcl::mathfunc::max {*}[lmap corner {slow fast} {
      expr {abs([dict get $before $corner] + $count * ([dict get $after $corner] - [dict get $before $corner]))}
    }]]
    if {$offset < $best_offset} {
      set best $count
      set best_offset $offset
    }
  }
  if {$best == 0} {
    remove_added_buffer $first
    return {}
  }
  set added [list $first]
  for {set count 1} {$count < $best} {incr count} {
    lappend added [$insert $inst ${name}_$count]
  }
  return $added
}

# Delay a cell's clock input until a measure of early pins comes nearest zero
# Rounds of buffers are added until one more would not help, because the first buffer also changes the load
# on the net ahead of it. The last buffer is then tried in each size, or left out, because a buffer's
# delay steps by 20 to 35 ps at the slow corner. Resizing in place left the timer's arrivals behind, so each
# size is inserted and removed in turn. Pins already within 5 ps are left alone. The count of added buffers is
# returned.
proc level {inst name measure {insert delay_input}} {
  if {[worst_offset [{*}$measure]] < 5.0} {
    return 0
  }
  set added {}
  while {[llength [set more [delay_until_level $inst $name $measure $insert]]]} {
    lappend added {*}$more
  }
  set count [llength $added]
  if {$count} {
    remove_added_buffer [lindex $added end]
    incr count -1
  }
  set best ""
  set best_offset [worst_offset [{*}$measure]]
  foreach size {2 3 4 5 6f 8 10 12} {
    set buffer [$insert $inst ${name}_$count BUFx${size}_ASAP7_75t_L]
    set offset [worst_offset [{*}$measure]]
    remove_added_buffer $buffer
    if {$offset < $best_offset} {
      set best BUFx${size}_ASAP7_75t_L
      set best_offset $offset
    }
  }
  if {$best ne ""} {
    $insert $inst ${name}_$count $best
    incr count
  }
  return $count
}

# Measure how far some pins' mean arrival lies from a target at each corner, in ps
proc group_offsets {pins targets} {
  sta::worst_slack_cmd max
  set offsets [dict create]
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    dict set offsets $corner [expr {$sum / [llength $pins] - [dict get $targets $corner]}]
  }
  return $offsets
}

# List the flops' clock pins below a net, through buffers and inverters
proc flop_pins {net} {
  set pins {}
  foreach below [tree_nets $net] {
    foreach iterm [$below getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [timing_pin $iterm]
      }
    }
  }
  return $pins
}

# Level the clock gates' branches with the latest of them
# The tree builder balances the gated branches against each other only roughly, and left the registers below
# them from 20 ps early to 60 ps late against the mean. Each branch is delayed behind its gate until its
# registers' mean meets the latest branch's. Ahead of the gate the buffers ran in every cycle of every workload
# (128 of them drew 0.377 mW at TT in the power breakdown's run, and the clean build of commit 1da2c75 placed 205 on
# 46 gates, with the eighth load at 45.46% of full load); behind the gate they run only while it is open (19% of
# the cycles at full load, 8% at the eighth). The gate's clock pin then arrives earlier by the branch's delay,
# which its enable's setup at SS must allow. A second pass levels the branches that the first pass's loads moved
# again.
proc level_gates {root} {
  set groups [dict create]
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^ICG} [[$inst getMaster] getName]]} continue
      set pins [flop_pins [[$inst findITerm GCLK] getNet]]
      if {[llength $pins]} {
        dict set groups $inst $pins
      }
    }
  }
  sta::worst_slack_cmd max
  set targets [dict create slow 0.0 fast 0.0]
  dict for {inst pins} $groups {
    dict for {corner offset} [group_offsets $pins {slow 0.0 fast 0.0}] {
      dict set targets $corner [expr {max([dict get $targets $corner], $offset)}]
    }
  }
  set total 0
  foreach pass {first second} {
    dict for {inst pins} $groups {
      incr total [level $inst clkbuf_level [list group_offsets $pins $targets] delay_output]
    }
  }
  puts [format "clocks: %d gated branches levelled at %.1f ps at slow and %.1f ps at fast with %d buffers" \
    [dict size $groups] [dict get $targets slow] [dict get $targets fast] $total]
}

# List the clock pins of the top's registers that face the partitions
# These launch into a partition's data inputs or capture from its outputs, so every path across a partition's
# edge runs between them and its port registers. The clock, scan_en and the scan chains are left out.
proc facing_register_pins {partitions} {
  set inputs {}
  set outputs {}
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [regexp {^(clk|scan_en|scan_in|scan_out)} [[$iterm getMTerm] getName]]} continue
      if {[$iterm isInputSignal]} {
        lappend inputs [timing_pin $iterm]
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs [timing_pin $iterm]
      }
    }
  }
  set found [dict create]
  set ends [concat [get_fanin -to $inputs -startpoints_only -flat -trace_arcs timing] \
    [get_fanout -from $outputs -endpoints_only -flat -trace_arcs timing]]
  foreach pin $ends {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set found [$inst getName] [timing_pin $clock]
    }
  }
  if {![dict size $found]} {
    error "clocks: no top register faces the partitions"
  }
  return [dict values $found]
}

# Measure how far the partitions' registers lie from the registers facing them, at each corner, in ps
proc facing_offsets {pins latencies facing} {
  sta::worst_slack_cmd max
  set offsets [dict create]
  foreach corner {slow fast} {
    set own 0.0
    foreach pin $pins {
      set own [expr {$own + [clock_arrival $pin $corner] / [llength $pins]}]
    }
    set mean 0.0
    foreach pin $facing {
      set mean [expr {$mean + [clock_arrival $pin $corner] / [llength $facing]}]
    }
    dict set offsets $corner [expr {$own + [dict get $latencies $corner] - $mean}]
  }
  return $offsets
}

# Bring the partitions' registers level with the top's registers that face them
# Each pin is first delayed to the latest of the others. Buffers then go ahead of the register tree's root while
# the partitions lie late, and ahead of the partitions' branch while they lie early. The facing registers are
# the target, rather than the mean of every register, because every path across a partition's edge ends on one.
proc balance_partitions {partitions latencies tree_root branch_root} {
  set pins [lmap inst $partitions {timing_pin [$inst findITerm clk]}]
  estimate_parasitics -placement
  foreach inst $partitions pin $pins {
    set others [lsearch -all -inline -not -exact $pins $pin]
    set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set kept [level $buffer [$buffer getName]_delay [list pin_offsets $pin $others]]
    puts "clocks: $kept buffers ahead of [$inst getName]'s clock pin"
  }
  set facing [facing_register_pins $partitions]
  set measure [list facing_offsets $pins $latencies $facing]
  if {[dict get [{*}$measure] slow] > 0} {
    set kept [level $tree_root clkbuf_trunk $measure]
    puts "clocks: $kept buffers ahead of the register tree"
  } else {
    set kept [level $branch_root clkbuf_partitions_delay $measure]
    puts "clocks: $kept buffers ahead of the partitions' branch"
  }
  set offsets [{*}$measure]
  puts "clocks: partitions' registers [format_offsets $offsets] from the [llength $facing] registers facing them"
  return $offsets
}

# Delay the partitions' branch again on the routed layout
# Routing slows the register tree more than the branch, whose repeaters drive long straight wires: at global
# route the registers' mean was 34 ps later than on placement, and the partitions' pins 11 ps. Buffers go ahead
# of the branch's root until the partitions are level again. Partitions that lie late are left, and reported.
proc rebalance_partitions {partitions latencies} {
  set block [ord::get_db_block]
  set branch_root [$block findInst clkbuf_partitions_0]
  if {$branch_root eq "NULL"} {
    error "clocks: the partitions' branch has no root buffer clkbuf_partitions_0"
  }
  set pins [lmap inst $partitions {timing_pin [$inst findITerm clk]}]
  set facing [facing_register_pins $partitions]
  set measure [list facing_offsets $pins $latencies $facing]
  set before [{*}$measure]
  set kept 0
  if {[dict get $before slow] < 0} {
    set kept [level $branch_root clkbuf_partitions_eco $measure]
  }
  puts "clocks: partitions' registers [format_offsets $before] from the [llength $facing] registers facing them,\
    [format_offsets [{*}$measure]] behind $kept more buffers"
}

# List the clock pins of the top's registers on port paths
# These are the flops that a data input reaches, and those that reach an output. The clocks, scan_en and the
# asynchronous resets are left out, as are the partitions and SRAMs.
proc port_register_pins {} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
    {^(clk|pclk|scan_en|rst_n|preset_n)$}]
  set found [dict create]
  set ends [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat -trace_arcs timing] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs timing]]
  foreach pin $ends {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set found [$inst getName] [timing_pin $clock]
    }
  }
  return [dict values $found]
}

# Name the clock that reaches a pin
proc pin_clock {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set clock ""
  while {[$paths has_next]} {
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [[$paths next] tag] -> clock]} break
  }
  $paths finish
  return $clock
}

# Report each clock's registers, port registers, partitions and SRAMs against its mean
# Each port register must lie within 30 ps of the mean at every corner. The report stops the flow when none is
# found, because a port budget then has no register to count from.
proc report_clock_tree {label partitions latencies} {
  sta::worst_slack_cmd max
  set file [open $::build_dir/reports/${label}_clocks.rpt w]

  # Sort the registers by clock
  set flops [dict create]
  set macros {}
  set slews [dict create flop 0.0 macro 0.0]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} continue
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}]
    dict set slews $kind [expr {max([dict get $slews $kind], [get_property $pin slew_max])}]
    if {$kind eq "macro"} {
      if {[lsearch -exact $partitions $inst] < 0} {
        lappend macros $pin
      }
      continue
    }
    dict lappend flops [pin_clock $pin] $pin
  }
  set ports [port_register_pins]
  if {![llength $ports]} {
    error "clocks: no port registers found"
  }
  set facing [facing_register_pins $partitions]

  # Report each clock at each corner
  set worst 0.0
  foreach corner {slow fast} {
    dict for {clock pins} $flops {
      if {$clock eq ""} continue
      set mean [mean_clock_arrival $clock $corner]
      set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
      set early 0.0
      set late 0.0
      set count 0
      foreach pin $ports {
        if {[lsearch -exact $pins $pin] < 0} continue
        set offset [expr {[clock_arrival $pin $corner] - $mean}]
        puts $file [format "%s %s port %s %+.1f" $corner $clock [get_full_name $pin] $offset]
        set early [expr {min($early, $offset)}]
        set late [expr {max($late, $offset)}]
        incr count
      }
      set worst [expr {max($worst, -$early, $late)}]
      puts [format "clocks: %s %s %s, mean insertion %.1f ps, registers from %.1f to %.1f ps, skew %.1f ps" $label \
        $corner $clock $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
      puts [format "clocks: %s %s %s, %d port registers from %+.1f to %+.1f ps of the mean" $label $corner $clock \
        $count $early $late]
    }

    # Report the partitions' pins and the SRAMs against the core clock's mean
    set mean [mean_clock_arrival clk $corner]
    foreach inst $partitions {
      set arrival [clock_arrival [timing_pin [$inst findITerm clk]] $corner]
      set offset [expr {$arrival + [dict get $latencies $corner] - $mean}]
      puts $file [format "%s clk partition %s %.1f %+.1f" $corner [$inst getName] $arrival $offset]
      puts [format "clocks: %s %s %s clk pin at %.1f ps, its registers %+.1f ps from the mean" $label $corner \
        [$inst getName] $arrival $offset]
    }
    set facing_mean 0.0
    foreach pin $facing {
      set facing_mean [expr {$facing_mean + [clock_arrival $pin $corner] / [llength $facing]}]
    }
    puts [format "clocks: %s %s, %d registers facing the partitions at %.1f ps, %+.1f ps from the mean" $label \
      $corner [llength $facing] $facing_mean [expr {$facing_mean - $mean}]]
    set offsets [lmap pin $macros {expr {[clock_arrival $pin $corner] - $mean}}]
    foreach pin $macros offset $offsets {
      puts $file [format "%s clk sram %s %+.1f" $corner [get_full_name $pin] $offset]
    }
    if {[llength $offsets]} {
      puts [format "clocks: %s %s, %d SRAMs from %+.1f to %+.1f ps of the mean" $label $corner [llength $macros] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
  close $file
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
