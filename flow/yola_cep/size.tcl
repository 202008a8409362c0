# yola_cep sizing on the extracted layout

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/eco_rounds.tcl
source $::env(FLOW_DIR)/common/eco_size.tcl
source $::env(FLOW_DIR)/common/eco_split.tcl
source $::env(FLOW_DIR)/common/extract.tcl
source $::env(FLOW_DIR)/yola_cep/clocks.tcl
source $::env(FLOW_DIR)/yola_cep/keepout.tcl

read_db $build_dir/eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints in the functional mode on the last round's extraction
# As in the repair stage, so that the port budgets count from the register that sign-off picks. The stage sizes for
# setup, which the flow's own mode cannot show: it times scan_en, which sign-off holds constant, and the 88 scan-enable
# endpoints at -670 ps hid three endpoints of u_front/u_ingress that a build with the budgets counted as sign-off
# counts them ended at up to -6.8 ps at SS. The repair rounds have done the hold repair of the shift paths by then.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/eco_final.spef
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_max_transition 320 [current_design]

# Take delay buffers out ahead of port registers that lie late
# The tree stage hangs the ungated flops on the tree behind a chain of delay buffers, levelled on the placement's
# estimate (hang_sinks in flow/yola_cep/clocks.tcl). On the layout with the rule copies, the leaf of the reset
# synchronizer's two registers and u_front/u_hash/lookup_valid came out 44 ps after the core clock's mean at SS on
# the routed extraction, where the plan allows 30 ps, behind a chain of BUFx4. For each leaf whose port registers
# lie more than the given offset late at SS, the chain's buffers nearest the leaf are taken out, the fewest that
# bring the leaf's port registers within that offset of the mean at both corners by each buffer's delay on the
# extraction, or else those that bring them nearest, since each one taken out launches the leaf's paths to other
# leaves earlier and so spends their hold. The buffers are taken out by hand: the resizer's buffer removal merges
# the two nets inside incremental global routing, which then stops on the merged route (GRT-0703), where the
# leaf's input moved to the kept net routes cleanly. The changed nets are then routed and extracted as in a repair
# round. Returns the SPEF that holds for the layout.
proc trim_late_chains {label spef limit violations} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  set groups [dict create]
  foreach pin [port_register_pins] {
    if {[pin_clock $pin] ne "clk"} continue
    if {[clock_arrival $pin slow] - [dict get $means slow] > $limit} {
      dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
  }
  if {![dict size $groups]} {
    puts "$label: no port register over $limit ps late"
    return $spef
  }
  set removals {}
  dict for {net_name pins} $groups {
    set leaf [[net_driver_iterm [$block findNet $net_name]] getInst]
    # The delay buffers ahead of the leaf, nearest first
    set chain {}
    set inst $leaf
    while {1} {
      set input [[$inst findITerm A] getNet]
      set driver [net_driver_iterm $input]
      if {$driver eq ""} break
      set up [$driver getInst]
      if {![string match "[$leaf getName]_delay_*" [$up getName]] || [llength [$input getITerms]] != 2} break
      lappend chain $up
      set inst $up
    }
    # Each corner's spread of the leaf's port registers, and each buffer's delay
    set best 0
    set best_offset inf
    set delays [dict create slow 0.0 fast 0.0]
    for {set count 0} {$count <= [llength $chain]} {incr count} {
      if {$count} {
        set buffer [lindex $chain [expr {$count - 1}]]
        foreach corner {slow fast} {
          dict set delays $corner [expr {[dict get $delays $corner] \
            + [clock_arrival [timing_pin [$buffer findITerm Y]] $corner] \
            - [clock_arrival [timing_pin [$buffer findITerm A]] $corner]}]
        }
      }
      set offset 0.0
      foreach corner {slow fast} {
        foreach pin $pins {
          set offset [expr {max($offset, abs([clock_arrival $pin $corner] - [dict get $means $corner] \
            - [dict get $delays $corner]))}]
        }
      }
      if {$offset < $best_offset} {
        set best $count
        set best_offset $offset
      }
      if {$offset <= $limit} break
    }
    puts [format "%s: %d port registers on %s late by up to %.1f ps at SS behind %d delay buffers; %d taken out\
      for an estimated %.1f ps from the mean" $label [llength $pins] $net_name [tcl::mathfunc::max {*}[lmap pin $pins {
        expr {[clock_arrival $pin slow] - [dict get $means slow]}}]] [llength $chain] $best $best_offset]
    if {$best} {
      lappend removals [list [$leaf getName] [lmap inst [lrange $chain 0 [expr {$best - 1}]] {$inst getName}]]
    }
  }
  if {![llength $removals]} {
    return $spef
  }
  set snapshot [eco_snapshot]
  global_route -start_incremental
  set count 0
  foreach removal $removals {
    lassign $removal leaf_name names
    set input [[$block findInst $leaf_name] findITerm A]
    set kept [[[$block findInst [lindex $names end]] findITerm A] getNet]
    $input disconnect
    foreach name $names {
      set buffer [$block findInst $name]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      odb::dbNet_destroy $output
      odb::dbInst_destroy $buffer
      incr count
    }
    $input connect $kept
    puts "$label: $leaf_name now driven from [$kept getName], [join $names {, }] taken out"
  }
  set removals $count
  lassign [eco_changes $snapshot] changed dirty
  puts "$label: $removals delay buffers taken out, [llength $dirty] nets routed again"
  set spef [route_and_extract $label $dirty $violations]
  sta::worst_slack_cmd max
  dict for {net_name pins} $groups {
    foreach pin $pins {
      puts [format "%s: %s now %+.1f ps at SS and %+.1f ps at FF from the mean" $label [get_full_name $pin] \
        [expr {[clock_arrival $pin slow] - [mean_clock_arrival clk slow]}] \
        [expr {[clock_arrival $pin fast] - [mean_clock_arrival clk fast]}]]
    }
  }
  return $spef
}

set spef [trim_late_chains size_trim $build_dir/reports/eco_final.spef 25.0 error]

# Split the long nets over the slew limit, then upsize the drivers of the nets still over it, on the extraction of
# the last repair round
# The top's third repair round stopped in repair_timing (RSZ-0074: a net that the round's slew repair had changed
# had a global route to only one of its 19 pins), so the top's rounds end after two. The pins that they left over
# 320 ps lay at the far ends of nets that run round a partition through its channels (220 um of wire from a BUFx24
# in run yola_cep-leaf-1, whose size stage upsized that driver without effect), so a repeater goes half way along
# each such wire first. Pins within 5% of the limit count as over it, since rerouting the changed nets' neighbours
# moves other wires: after that run's size stage sign-off read a third pin at 321.4 ps. On that run's repair
# rounds the pass split two nets (224 and 201 um of wire) half way along the channel under u_group1, and its
# second round found no pin over 304 ps. Setup is then sized on the same extraction, in the functional mode read
# above.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set spef [split_on_extraction size $spef -limit 320 -slew_margin 5 -violations error]
set spef [size_on_extraction size $spef -repair {slew setup} -margin 5 -violations error]
report_stage_timing size
check_placement -verbose
check_keepout_layout size
report_cell_mix

save_stage size
file copy -force $spef $build_dir/reports/size_final.spef
