# yola_cep repair on the routed layout

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/power.tcl
source $::env(FLOW_DIR)/yola_cep/clocks.tcl
source $::env(FLOW_DIR)/yola_cep/keepout.tcl

read_db $build_dir/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Find the partitions and their latency
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(GROUP_MASTER)} {
    lappend partitions $inst
  }
}
set latencies [dict create]
foreach corner {slow fast} {
  dict set latencies $corner [partition_latency $::env(GROUP_MASTER) clk $corner]
}

# Extract the routed parasitics
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/reports/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/eco_routed.spef
}
report_clock_tree eco_routed $partitions $latencies
report_stage_timing eco_routed

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Keep the scan enable's tree out of repair
# As in global route, because sign-off holds it constant.
set scan_nets [lmap net [tree_nets [[$block findBTerm scan_en] getNet]] {sta::find_net [$net getName]}]
set_dont_touch $scan_nets
global_route -start_incremental

# Level the partitions with the registers facing them
rebalance_partitions $partitions $latencies

# Repair slew, load, setup and hold
# Unchanged nets keep their extracted parasitics, and the repaired ones are estimated from placement. The
# margins cover the full reroute below, as in the partition: with 10% of slew, 5 ps of setup and 10 ps of hold,
# the reroute left 6 pins over the slew limit, worst 0.452 ns against 0.32 ns.
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -hold -setup_margin 10 -hold_margin 20 -repair_tns 100
unset_dont_touch $scan_nets

# Legalize the new and resized cells only
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Count the new, resized and moved cells
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr cells
  }
}
puts "eco: $cells cells new, resized or moved"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# Route every signal again on the updated guides
# Rerouting only the nets of the 123 changed cells left the router with over 250,000 violations 40% into its first
# pass, with the other wires in place. From the guides alone it converges as the first route did.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "eco: $violations violations left, listed in $build_dir/reports/eco_drc.rpt"
}
puts "eco: every net routed, no violations left"
set antennas [check_antennas]
if {$antennas} {
  error "eco: $antennas nets break antenna rules"
}
global_connect
check_placement -verbose
check_keepout_layout eco

save_stage eco

# Time the repaired layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/reports/eco_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/eco_final.spef
}
report_cell_mix
report_clock_tree eco $partitions $latencies
report_stage_timing eco
