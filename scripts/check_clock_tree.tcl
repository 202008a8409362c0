# Clock arrivals of one level

# Read the database and the cells of both corners
read_db $::env(CLOCK_DB)
define_corners slow fast
foreach library $::env(CLOCK_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(CLOCK_FAST_LIBS) {
  read_liberty -corner fast $library
}

# Read a typical view for each macro that has no view of its own
set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![$master isBlock] || [sta::find_liberty_cell $name] ne "NULL"} continue
    set view $::env(CLOCK_MACRO_DIR)/$name.lib
    if {![file isfile $view]} {
      error "clock_tree: no Liberty for macro $name"
    }
    read_liberty -corner slow $view
    read_liberty -corner fast $view
  }
}

# Read or estimate the parasitics
# Global routes give the better estimate where the database holds them. Placement estimates put clock wires at
# the platform's average layer, which moved the partition's port registers 20 ps later than global routes did.
if {$::env(CLOCK_SLOW_SPEF) ne ""} {
  read_spef -corner slow $::env(CLOCK_SLOW_SPEF)
  read_spef -corner fast $::env(CLOCK_FAST_SPEF)
  set parasitics extracted
} elseif {[grt::have_routes]} {
  source $::env(CLOCK_RC)
  estimate_parasitics -global_routing
  set parasitics global_routing
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
  set parasitics placement
}

# Apply the functional constraints with propagated clocks
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
sta::worst_slack_cmd max
puts "clock_tree: timed [$block getName] with $parasitics parasitics"

# Open the arrival list
set out [open $::env(CLOCK_OUT) w]
puts $out "parasitics $parasitics"

# Walk a clock's network from its source through buffers, inverters and clock gates
# Each net's load count is kept, because an unbuffered network shows as a net with hundreds of loads.
proc clock_network {net} {
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  set below {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend below {*}[clock_network [$output getNet]]
      }
    }
  }
  return [list [list $net $loads] {*}$below]
}

# Describe each clock's network
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock_tree: clock $name has no port [get_full_name $source] in the layout"
    }
    set nets [clock_network [$bterm getNet]]
    set cells 0
    foreach entry $nets {
      lassign $entry net loads
      if {$loads} {
        puts $out "net $name [$net getName]"
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
        incr cells
      }
    }
    lassign [lindex [lsort -integer -decreasing -index 1 $nets] 0] widest loads
    puts $out "tree $name $cells $loads [$widest getName]"
  }
}

# Follow a net through buffers and inverters to the data inputs of registers
proc data_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[data_loads [$output getNet]]
      }
    }
  }
  return $found
}

# Follow a net back through buffers and inverters to the register that drives it
# The kit's flops have an inverted output only, so an output register reaches its port through an inverter.
proc data_source {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    return $inst
  }
  if {[regexp {^(BUF|HB|INV)} $master]} {
    return [data_source [[$inst findITerm A] getNet]]
  }
  return ""
}

# List the port registers with their ports
# Scan ports are left out. Their registers are the chains' ends, placed wherever the chain ends, and they are
# timed in shift mode against budgets ten times as wide.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set ports [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
  if {[string match scan_* [$bterm getName]]} continue
  switch [$bterm getIoType] {
    INPUT {
      foreach inst [data_loads $net] {
        dict lappend ports [$inst getName] [$bterm getName]
      }
    }
    OUTPUT {
      set inst [data_source $net]
      if {$inst ne ""} {
        dict lappend ports [$inst getName] [$bterm getName]
      }
    }
  }
}
dict for {inst names} $ports {
  puts $out "port $inst [join [lsort -unique $names] ,]"
}

# Measure the rising clock arrivals at a pin, midway between early and late, in ps
# The result maps each clock and corner to the arrival, and leaves out data arrivals at the same pin.
proc clock_arrivals {pin} {
  set times [dict create]
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        dict lappend times "$clock $corner" $time
      }
    }
    $paths finish
  }
  dict map {key values} $times {
    expr {1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }
}

# Write every register's arrivals
# Clock gates and macros are no sinks of the tree, as in the port budgets' mean arrival.
set registers 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^ICG} [$master getName]]} continue
  dict for {key time} [clock_arrivals $pin] {
    puts $out [format "register %s %.3f %s" $key $time [$inst getName]]
  }
  incr registers
}
puts "clock_tree: measured $registers registers"

# Write each partition's clock pin arrivals
foreach cell $::env(CLOCK_PARTITIONS) {
  foreach inst [get_cells -quiet -filter "ref_name == $cell" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      dict for {key time} [clock_arrivals $pin] {
        puts $out [format "partition %s %.3f %s" $key $time [get_full_name $pin]]
      }
    }
  }
}

# Write the port budgets' mean arrival of each clock
foreach clock [all_clocks] {
  foreach corner {slow fast} {
    set mean [sta::time_ui_sta [mean_clock_arrival [get_name $clock] $corner]]
    puts $out [format "mean %s %s %.3f" [get_name $clock] $corner [expr {1e12 * $mean}]]
  }
}
puts $out done
close $out
puts "clock_tree: done"
