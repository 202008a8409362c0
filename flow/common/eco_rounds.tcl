# Repair on the routed layout in rounds, for both levels
#
# Each round repairs on the extracted layout, legalizes only the new and resized cells, routes only their nets again
# and extracts once more in a session of its own. Unchanged nets keep their wires and their extracted parasitics
# during repair, and only the changed ones are estimated from placement, so small margins serve. A round that changes
# no cell and no net ends the loop, because a pin swap alone changes nets. So does a clean round: no slew or load
# violation, hold met at FF and, where the level asks for it, setup met at SS.
#
# Options:
#   -prepare CMD      run with the round's label and number once incremental global routing has started, ahead of
#                     the repair (the level's own edits)
#   -report CMD       run with the round's label after each extraction, ahead of the timing report
#   -dont_touch NETS  nets kept out of the repair (STA nets)
#   -reroute MODE     changed: route only the changed nets; all: take up every signal wire once global routing has
#                     followed the changes
#   -violations MODE  error or warn when routing or antenna violations are left
#   -clean_setup 0|1  whether a clean round needs setup met at SS
#   -access_nets FILE nets routed again in a given round beyond the changed ones, one 'ROUND NET' a line
# Returns the last round's SPEF, or the routed layout's when no round routed anything.
proc eco_rounds {stage rounds args} {
  array set option {-prepare {} -report {} -dont_touch {} -reroute changed -violations error -clean_setup 1
    -access_nets {}}
  foreach {name value} $args {
    if {![info exists option($name)]} {
      error "eco_rounds: unknown option $name"
    }
    set option($name) $value
  }
  if {$option(-reroute) ni {changed all} || $option(-violations) ni {error warn}} {
    error "eco_rounds: -reroute is changed or all, -violations error or warn"
  }
  set block [ord::get_db_block]
  set access [read_access_nets $option(-access_nets)]
  set spef $::build_dir/reports/${stage}_routed.spef
  for {set round 1} {$round <= $rounds} {incr round} {
    set label ${stage}_round$round
    set snapshot [eco_snapshot]

    # Give repair a placement estimate
    # With extracted parasitics alone, repair took each net that it changed as a wire-load model, which the kit
    # lacks (EST-0027), and so saw no wire on it. With an estimate made, repair estimates every net from placement
    # again, and the setup margin covers how much better those estimates read than the extraction. The extracted
    # parasitics are read over the estimate for the level's own edits ahead of repair.
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    if {[llength $option(-dont_touch)]} {
      set_dont_touch $option(-dont_touch)
    }
    global_route -start_incremental
    if {$option(-prepare) ne ""} {
      {*}$option(-prepare) $label $round
    }

    # Repair slew, load, setup and hold
    # Setup repair keeps every buffer. Removing one merges two nets inside incremental global routing, and on the
    # partition with the rule copies the merged route then stopped the stage (GRT-0703).
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
    repair_hold $::env(ECO_HOLD_MARGIN)
    if {[llength $option(-dont_touch)]} {
      unset_dont_touch $option(-dont_touch)
    }
    eco_legalize $snapshot
    lassign [eco_changes $snapshot] changed dirty
    puts "$label: [llength $changed] cells new, resized or moved, [llength $dirty] nets to route again"
    if {[llength $changed]} {
      set neighbours [neighbour_nets $changed $dirty]
      puts "$label: [llength $neighbours] nets of their neighbours routed again too"
      lappend dirty {*}$neighbours
    }
    foreach name [expr {[dict exists $access $round] ? [dict get $access $round] : {}}] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$label: the access net $name is not in the design"
      }
      puts "$label: $name routed again, as listed in $option(-access_nets)"
      lappend dirty $net
    }
    set dirty [lsort -unique $dirty]
    if {![llength $changed] && ![llength $dirty]} {
      global_route -end_incremental
      break
    }

    # Take up every signal wire once global routing has followed the changes
    # Taken up first, every net would count as changed there, and incremental global routing of all of them ran
    # on one thread for over 17 minutes.
    if {$option(-reroute) eq "all"} {
      global_route -end_incremental
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -start_incremental
      set dirty {}
    }
    set spef [route_and_extract $label $dirty $option(-violations)]
    if {$option(-report) ne ""} {
      {*}$option(-report) $label
    }
    report_stage_timing $label
    if {[electrical_violations] == 0 && [sta::worst_slack -min -corner fast] >= 0
        && (!$option(-clean_setup) || [sta::worst_slack -max -corner slow] >= 0)} {
      puts "$label: clean"
      break
    }
  }
  return $spef
}

# Route the changed nets and extract the layout
# Routing or antenna violations that are left stop the stage, or only warn when violations is warn. Returns the SPEF.
proc route_and_extract {label nets violations} {
  set count [route_round $label $nets]
  if {$count} {
    set message "$label: $count routing or antenna violations left, listed in $::build_dir/reports/${label}_drc.rpt"
    if {$violations eq "error"} {
      error $message
    }
    puts "WARNING $message"
  }
  extract_apart $label
  return $::build_dir/reports/$label.spef
}

# Route a round's changed nets
# The router can stop on a pin of an untouched net that has lost its access point (DRT-1231). Routed again in the
# same session after such a stop, 142 violations stayed through every pass, even with their nets taken up, so
# the stage stops instead and names the net. Listed under -access_nets with its round, that net is routed again
# in that round of the next run, which repeats the earlier rounds exactly. Violations left otherwise get their
# nets taken up and routed again, up to twice.
proc route_round {label dirty} {
  utl::teeStringBegin
  set failed [catch {eco_route $label $dirty} result]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$result eq "DRT-1231" && [llength $pins]} {
      set block [ord::get_db_block]
      set names {}
      foreach {line pin} $pins {
        set separator [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$separator + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "$label: the router found no access point at $pin, which has no net"
        }
        lappend names [[$iterm getNet] getName]
      }
      error "$label: the router found no access point at [lmap {line pin} $pins {set pin}], on the nets\
        [lsort -unique $names]: list them with this round under -access_nets"
    }
    error $result
  }

  # Route the nets of the violations left again
  for {set pass 1} {$result > 0 && $pass <= 2} {incr pass} {
    set nets [violation_nets $::build_dir/reports/${label}_drc.rpt]
    if {![llength $nets]} {
      break
    }
    puts "$label: $result violations left, [llength $nets] of their nets routed again"
    global_route -start_incremental
    set label ${label}_clean$pass
    set result [eco_route $label $nets]
  }
  return $result
}

# List the signal nets of the cells beside changed ones
# A new or moved cell can leave its neighbours' pins without the access that their wires use. The nets of the
# cells on either side of a changed one in its row, clock nets left out, are routed again with the changed ones.
proc neighbour_nets {changed dirty} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $inst]
  }
  set wanted [dict create]
  foreach name $changed {
    dict set wanted $name 1
  }
  set skip [dict create]
  foreach net $dirty {
    dict set skip [$net getName] 1
  }
  set nets [dict create]
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells]} {incr index} {
      if {![dict exists $wanted [[lindex $cells $index 1] getName]]} continue
      foreach side [list [expr {$index - 1}] [expr {$index + 1}]] {
        if {$side < 0 || $side >= [llength $cells]} continue
        foreach iterm [[lindex $cells $side 1] getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [dict exists $skip [$net getName]]} continue
          if {[llength [lsearch -all -inline -exact [lmap other [$net getITerms] {[$other getMTerm] getName}] CLK]]
              || [is_clock_net $net]} continue
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match {*clkbuf*} [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Read the nets to route again in given rounds
proc read_access_nets {file} {
  set access [dict create]
  if {$file eq ""} {
    return $access
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^\s*(\d+)\s+(\S+)\s*$} $line -> round name]} {
      error "eco: cannot read the line '$line' of $file"
    }
    dict lappend access $round $name
  }
  close $channel
  return $access
}

# List the signal nets of a router's violation report
proc violation_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {line name} [regexp -all -inline -line {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\/ /} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: the violation report $report names a net $name that the design lacks"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}
