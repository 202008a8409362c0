# Repair on the routed layout

# Extract the routed parasitics
# The kit has one set of extraction rules, so both corners read the same parasitics.
proc eco_extract {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::build_dir/reports/$label.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/reports/$label.spef
  }
}

# Repair hold with the delay cells
# The platform bars the HB delay cells along with every other *xp* cell. They are freed for hold repair alone,
# where one delay cell stands for a chain of buffers.
proc repair_hold {margin} {
  set cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}

# Note every cell's master and place, and every net's pins
proc eco_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [$block getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Legalize the new and resized cells only
# Unchanged cells are locked, so that the legalizer moves no wire's end.
proc eco_legalize {snapshot} {
  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# List the cells that are new, resized or moved, and the nets whose wires no longer fit
proc eco_changes {snapshot} {
  lassign $snapshot cells nets
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]
        || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      dict set changed $name 1
    }
  }
  set dirty {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      lappend dirty $net
    }
  }
  return [list [dict keys $changed] $dirty]
}

# Route the changed nets again
# Only the wires of nets whose pins changed or moved are taken up, and the router keeps every other wire.
proc eco_route {label dirty} {
  foreach net $dirty {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::build_dir/reports/${label}_congestion.rpt
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $::build_dir/reports/${label}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -drc_report_iter_step 1 -verbose 1
  if {![design_is_routed]} {
    error "$label: some nets are not routed"
  }
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas]
  global_connect
  puts "$label: [llength $dirty] nets routed again, $violations violations and $antennas antenna nets left"
  return [expr {$violations + $antennas}]
}

# Count the electrical violations
proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
