# Flat timing across the hierarchy

# Read the corner's cells and the top's netlist, with the partition as its netlist or as its view
set view [expr {[info exists ::env(FLAT_VIEW)] && $::env(FLAT_VIEW) ne ""}]
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
if {$view} {
  read_liberty $::env(FLAT_VIEW)
} else {
  read_verilog $::env(FLAT_GROUP)
}
read_verilog $::env(FLAT_TOP)
link_design yola_cep

set partitions [lsort [lmap cell [get_cells -filter "ref_name == cep_group" *] {get_full_name $cell}]]

proc inside_name {name instances} {
  foreach instance $instances {
    if {[string first $instance/ $name] == 0} {
      return 1
    }
  }
  return 0
}

# The reference of the top's port budgets: the top's register nearest the mean arrival of the top's own registers
# In the top's own timing each partition is a macro, so the SDC's at_mean_arrival takes the mean over the top's own
# registers, which the chip's view of the top also counts from. Flat, the same call would count the partitions'
# registers too, nine in ten of the block's, and so move the reference of the top's ports: that changes their
# budget instead of checking the hierarchy. The SDC is therefore read with each at_mean_arrival taking the top's own
# registers, ranked as that call ranks them, and the flat mean over every register is written beside it. That call
# leaves out every macro that the database names, the SRAMs too; this session reads no database, so the SRAMs are
# told by their Liberty cells, which are memories.
proc top_register {pin} {
  global partitions
  if {[inside_name [sta::get_full_name $pin] $partitions]} {
    return 0
  }
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  return [expr {$cell eq "" || ![get_property $cell is_memory]}]
}

proc flat_top_arrival {clock} {
  global reference_out
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set own_times {}
  dict for {pin corners} $pins {
    if {![top_register $pin]} continue
    dict for {corner time} $corners {
      dict lappend own_times $corner $time
    }
  }
  if {![dict size $own_times]} {
    error "flat: no register of the top's own reaches $name"
  }
  set own_means [dict map {corner values} $own_times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $pins {
    if {![top_register $pin]} continue
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "flat: every register of the top's own is reached by $name inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {corner mean} $own_means {
    puts $reference_out [format "%s %s %.1f %.1f %d %d %s" $name $corner [sta::time_sta_ui $mean] \
      [sta::time_sta_ui [dict get $means $corner]] [llength [dict get $own_times $corner]] [dict size $pins] $label]
  }
  return [list -clock $name -reference_pin $pin]
}

# Read the parasitics of both levels
# They are read ahead of the SDC too, so that the clock arrivals that pick each budget's reference register are
# those of the extracted layout.
proc read_parasitics {} {
  global view partitions
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  if {!$view && $::env(FLAT_GROUP_SPEF) ne ""} {
    foreach instance $partitions {
      read_spef -path $instance $::env(FLAT_GROUP_SPEF)
    }
  }
}
read_parasitics

# Apply the mode's constraints, with propagated clocks once a tree exists
# Each at_mean_arrival of the SDC takes the top's own registers, as above. An SDC without such a call would count
# its budgets from another reference than the top's own timing, and stops the session.
set ::SIGNOFF_MODE $::env(FLAT_MODE)
if {$::env(FLAT_TREE)} {
  set ::clock_tree_built 1
}
set channel [open $::env(FLAT_SDC)]
set sdc [read $channel]
close $channel
if {$::env(FLAT_MODE) eq "shift" && [regexp -all {\n\s*hold_scan_enable_in_shift } $sdc] != 1} {
  error "flat: $::env(FLAT_SDC) does not hold scan_en at its loads once in shift mode"
}
set calls [regsub -all {\[at_mean_arrival } $sdc {[flat_top_arrival } sdc]
if {$calls < 1} {
  error "flat: $::env(FLAT_SDC) calls at_mean_arrival $calls times, so its budgets count from no mean arrival"
}
set reference_out [open $::env(FLAT_OUT).reference w]
uplevel #0 $sdc
close $reference_out

# Read the parasitics of both levels again, since the SDC's loads are timed wrongly until they are read after it
read_parasitics

set prefix $::env(FLAT_OUT)

# List the leaf pins and top-level ports that share a net with a pin
proc connected_pins {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      lappend pins $other
    }
  }
  $iterator finish
  return $pins
}

proc inside {pin instances} {
  set name [get_full_name $pin]
  foreach instance $instances {
    if {[string first $instance/ $name] == 0} {
      return 1
    }
  }
  return 0
}

proc driver_cell {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Count the loads, sum their pin capacitances and find the worst slew among them
proc load_figures {loads} {
  set slew 0.0
  set worst -
  set capacitance 0.0
  foreach load $loads {
    if {![$load is_top_level_port]} {
      set capacitance [expr {$capacitance + [get_property [$load liberty_port] capacitance]}]
    }
    set pin_slew [get_property $load slew_max]
    if {$worst eq "-" || $pin_slew > $slew} {
      set slew $pin_slew
      set worst [get_full_name $load]
    }
  }
  return [list [llength $loads] $capacitance $slew $worst]
}

# Write each partition pin as the view shows it to the top, and stop
# An input's slew is read at the view's pin, an output's at its loads in the top.
if {$view} {
  set out [open $prefix.view_pins w]
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      set direction [get_property $pin direction]
      set capacitance [get_property [$pin liberty_port] capacitance]
      if {$direction eq "input"} {
        set slew [get_property $pin slew_max]
        set worst [get_full_name $pin]
      } else {
        set loads {}
        foreach other [connected_pins $pin] {
          if {[$other is_load] && ![inside $other $partitions]} {
            lappend loads $other
          }
        }
        lassign [load_figures $loads] _ _ slew worst
      }
      puts $out "$direction [get_full_name $pin] $capacitance $slew $worst"
    }
  }
  close $out
  puts "flat: done"
  exit
}

# List the drivers that the parasitics leave out
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt

# Report the worst setup and hold paths
report_checks -path_delay max -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -digits 1 > $prefix.hold.rpt
report_worst_slack -max -digits 1 > $prefix.slack.rpt
report_tns -max -digits 1 >> $prefix.slack.rpt
report_worst_slack -min -digits 1 >> $prefix.slack.rpt
report_tns -min -digits 1 >> $prefix.slack.rpt

# Report the worst slack through each group of partition pins
set port_groups {
  broadcast {bc_*}
  enable {grp_enable}
  configuration {cfg_valid cfg_write cfg_addr* cfg_wdata*}
  read_data {cfg_rdata*}
  results {grp_match* grp_valid}
  scan_in {scan_in*}
  scan_out {scan_out*}
}
set out [open $prefix.groups w]
foreach {name patterns} $port_groups {
  set pins {}
  foreach instance $partitions {
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet $instance/$pattern]]
    }
  }
  foreach {kind delay} {setup max hold min} {
    set paths {}
    if {[llength $pins]} {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $out "$name $kind [llength $pins] $slack"
  }
}
close $out

# List the clock pins of the registers among the points
proc clock_pins {points} {
  set pins {}
  foreach point $points {
    if {[catch {get_cells -of_objects $point} cell] || ![llength $cell]} {
      continue
    }
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Write the latest rising clock arrival at each clock pin
# A clock pin's own arrival property also holds data arrivals, so only the paths tagged as clock are read.
proc write_arrivals {out name pins} {
  foreach pin $pins {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\^ \(clock (prop|ideal)\)} [$path tag]]} {
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    $paths finish
    if {$latest ne ""} {
      puts $out "$name [get_full_name $pin] $latest"
    }
  }
}

# List the port registers of each partition and the top's registers that face them
set out [open $prefix.arrivals w]
foreach instance $partitions {
  set data_inputs {}
  foreach pin [get_pins $instance/* -filter "direction == input"] {
    if {![regexp {/(clk|scan_en|scan_in\[\d+\])$} [get_full_name $pin]]} {
      lappend data_inputs $pin
    }
  }
  set data_outputs {}
  foreach pin [get_pins $instance/* -filter "direction == output"] {
    if {![regexp {/scan_out\[\d+\]$} [get_full_name $pin]]} {
      lappend data_outputs $pin
    }
  }
  write_arrivals $out $instance [clock_pins [get_fanout -from $data_inputs -endpoints_only -flat]]
  write_arrivals $out $instance [clock_pins [get_fanin -to $data_outputs -startpoints_only -flat]]
  write_arrivals $out top_$instance [clock_pins [get_fanin -to $data_inputs -startpoints_only -flat]]
  write_arrivals $out top_$instance [clock_pins [get_fanout -from $data_outputs -endpoints_only -flat]]

  # Note where the clock enters the partition, at its driver and at its first cells
  write_arrivals $out driver_$instance \
    [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $instance/clk]] -filter "direction == output"]
  write_arrivals $out entry_$instance [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input"]
}
close $out

# Write each partition pin's driver, the loads inside the partition and the worst slew at its loads in the flat net
# An output's slew is read at its loads in the top, leaving out those inside other partitions.
set out [open $prefix.flat_pins w]
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    set drivers {}
    set own {}
    set top {}
    foreach other [connected_pins $pin] {
      if {[$other is_driver]} {
        lappend drivers $other
      } elseif {[$other is_load] && [inside $other [list $instance]]} {
        lappend own $other
      } elseif {[$other is_load] && ![inside $other $partitions]} {
        lappend top $other
      }
    }
    set driver [expr {[llength $drivers] == 1 ? [driver_cell [lindex $drivers 0]] : "-"}]
    lassign [load_figures $own] count capacitance slew worst
    if {$direction ne "input"} {
      lassign [load_figures $top] count _ slew worst
    }
    puts $out "$direction [get_full_name $pin] $driver [llength $drivers] $capacitance $count $slew $worst"
  }
}
close $out
puts "flat: done"
