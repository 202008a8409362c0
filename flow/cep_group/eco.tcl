# cep_group repair on the routed layout

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/power.tcl
source $::env(FLOW_DIR)/cep_group/clocks.tcl

read_db $build_dir/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Extract the routed parasitics
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/reports/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/eco_routed.spef
}
report_port_registers eco_routed
report_stage_timing eco_routed

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, setup and hold
# Unchanged nets keep their extracted parasitics, and the repaired ones are estimated from placement.
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 0 -hold_margin 5 -repair_tns 100

# Legalize the new and resized cells only
# Cells that legalization moved would land under wires that stay in place, and the router then met over half a
# million violations, so every cell that was there before is locked.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Unroute the nets of new, resized and moved cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  puts "eco: WARNING $violations violations left, listed in $build_dir/reports/eco_drc.rpt"
}
global_connect
check_placement -verbose
report_cell_mix

save_stage eco

# Time the repaired layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/reports/eco_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/eco_final.spef
}
report_port_registers eco
report_stage_timing eco
