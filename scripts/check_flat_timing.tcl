# Flat timing across the hierarchy

# Read the corner's cells and both levels' netlists
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_GROUP)
read_verilog $::env(FLAT_TOP)
link_design yola_cep

# Apply the mode's constraints, with propagated clocks once a tree exists
set ::SIGNOFF_MODE $::env(FLAT_MODE)
if {$::env(FLAT_TREE)} {
  set ::clock_tree_built 1
}
source $::env(FLAT_SDC)

# Read the parasitics of both levels
set partitions [lsort [lmap cell [get_cells -filter "ref_name == cep_group" *] {get_full_name $cell}]]
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_GROUP_SPEF) ne ""} {
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_GROUP_SPEF)
  }
}

# List the drivers that the parasitics leave out
set prefix $::env(FLAT_OUT)
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt

# Report the worst setup and hold paths
report_checks -path_delay max -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -digits 1 > $prefix.hold.rpt
report_worst_slack -max -digits 1 > $prefix.slack.rpt
report_tns -max -digits 1 >> $prefix.slack.rpt
report_worst_slack -min -digits 1 >> $prefix.slack.rpt
report_tns -min -digits 1 >> $prefix.slack.rpt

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
puts "flat: done"
