# cep_group repair on the routed layout

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/power.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/eco_rounds.tcl
source $::env(FLOW_DIR)/common/extract.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/cep_group/clocks.tcl

set stage $::env(ECO_STAGE)
read_db $build_dir/$::env(ECO_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Hold every net to the sign-off slew limit
# The cells' own limits lie above 320 ps, so repair at a 10% margin left 24 pins between 0.32 and 0.37 ns.
set_max_transition 320 [current_design]

# Keep each chain's end flops on time
# Sign-off counts the flops at scan_in and scan_out as port registers, held within 50 ps of the registers'
# mean. The chains restitched by leaf after the tree can start on a late leaf: one rule register at a chain's
# head was clocked 52 ps after the mean. An end flop off by more than the window trades places with the nearest
# flop of its chain that lies within half of it, and only the SI pins whose source changes are connected again.
# The walk along a chain goes through buffers and the HB delay cells of hold repair.
proc chain_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $inst
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc remove_dead_delays {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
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

proc fix_chain_ends {chain_count window} {
  set block [ord::get_db_block]
  sta::worst_slack -max -corner slow
  set pins [port_register_pins]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival $pin slow}]] / [llength $pins]}]

  # Plan every chain before any is changed
  set plans {}
  set moved 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while {[set inst [chain_successor $net]] ne ""} {
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $order] < 3} {
      error "eco: chain $chain holds [llength $order] flops"
    }
    set before $order
    set offsets [lmap inst $order {expr {[clock_arrival [get_pins [$inst getName]/CLK] slow] - $mean}}]
    set last [expr {[llength $order] - 1}]
    foreach end [list 0 $last] {
      if {abs([lindex $offsets $end]) <= $window} continue
      lassign [[lindex $order $end] getLocation] x y
      set best -1
      set best_distance 1e12
      for {set index 1} {$index < $last} {incr index} {
        if {abs([lindex $offsets $index]) > $window / 2} continue
        lassign [[lindex $order $index] getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      if {$best < 0} {
        error "eco: no flop of chain $chain lies within [expr {$window / 2}] ps of the mean"
      }
      set swap [lindex $order $end]
      lset order $end [lindex $order $best]
      lset order $best $swap
      set swap [lindex $offsets $end]
      lset offsets $end [lindex $offsets $best]
      lset offsets $best $swap
      puts [format "eco: chain %d end %s (%+.1f ps) traded with %s (%+.1f ps)" $chain [[lindex $order $best] getName] \
        [lindex $offsets $best] [[lindex $order $end] getName] [lindex $offsets $end]]
      incr moved
    }
    if {$order ne $before} {
      set tail [[net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
      lappend plans [list [[[lindex $before 0] findITerm SI] getNet] $before $order [$tail findITerm A]]
    }
  }

  # Connect again only the SI pins whose source flop changed
  foreach plan $plans {
    lassign $plan first_net before order tail
    set previous [dict create]
    set source ""
    foreach inst $before {
      dict set previous [$inst getName] $source
      set source [$inst getName]
    }
    set source ""
    foreach inst $order {
      if {[dict get $previous [$inst getName]] ne $source} {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect [expr {$source eq "" ? $first_net : [[[$block findInst $source] findITerm QN] getNet]}]
      }
      set source [$inst getName]
    }
    if {[lindex $order end] ne [lindex $before end]} {
      $tail disconnect
      $tail connect [[[lindex $order end] findITerm QN] getNet]
    }
  }
  puts "eco: $moved chain ends traded, [remove_dead_delays] buffers and delay cells left without loads removed"
}

# Extract the routed parasitics
extract_apart ${stage}_routed
report_port_registers ${stage}_routed
report_stage_timing ${stage}_routed

# Delay the port registers that the routed clock left early
# The clock-control registers ahead of the root gate sit on the ungated clock, and routing left them 32.5 ps
# before the registers' mean at SS, where the plan allows 30 ps. Each leaf net whose port registers lie more
# than the window before the mean gets one buffer ahead of them.
proc delay_early_port_registers {label window} {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk slow]
  set groups [dict create]
  foreach pin [port_register_pins] {
    set offset [expr {[clock_arrival $pin slow] - $mean}]
    if {$offset < -$window} {
      dict lappend groups [[sta::sta_to_db_pin $pin] getNet] $pin
    }
  }
  dict for {net pins} $groups {
    set name clkbuf_port_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name $name -load_pins $pins
    puts "$label: [llength $pins] port registers on [$net getName] over $window ps early, delayed by $name"
  }
}

# Level edits ahead of each round's repair
# The first round delays early port registers and trades late chain ends. Every round strengthens the clock leaves
# with the slowest edges: a few rule-register leaves run long wires to their flops, whose clock slew at TT was just
# over the 60 ps limit. Their buffers go up to the largest size, which also moves those flops' clock a little
# earlier.
proc prepare_round {label round} {
  if {$round == 1} {
    delay_early_port_registers $label 25.0
    fix_chain_ends $::env(SCAN_CHAINS) 25.0
  }
  set leaves [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $leaves] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![string match BUF* $master] || $master eq "BUFx16f_ASAP7_75t_L"} {
      puts "$label: WARNING clock leaf driver $name is a $master, left as it is"
      continue
    }
    replace_cell $cell BUFx16f_ASAP7_75t_L
    puts "$label: $name from $master to BUFx16f_ASAP7_75t_L"
  }
}

# Repair in rounds until clean
# The rounds are those of flow/common/eco_rounds.tcl. With every signal routed again instead of the changed nets
# (ECO_REROUTE set to all), the clock wires moved too: a round at margins of 25% of slew, 10 ps of setup and 20 ps of
# hold left setup 42.1 ps short and a port register 38.0 ps from the registers' mean arrival. The hold margin also
# covers hold read flat at the top, a few ps worse than on the partition alone. Routing violations left are listed
# for sign-off rather than stopping the stage.
set spef [eco_rounds $stage $::env(ECO_ROUNDS) -prepare prepare_round -report report_port_registers \
  -reroute $::env(ECO_REROUTE) -violations warn -clean_setup 1 -access_nets $::env(FLOW_DIR)/cep_group/access_nets.txt]
check_placement -verbose
report_cell_mix

save_stage $stage
file copy -force $spef $build_dir/reports/${stage}_final.spef
