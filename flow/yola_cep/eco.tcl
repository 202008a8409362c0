# yola_cep repair on the routed layout

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/power.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/extract.tcl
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
extract_apart eco_routed
report_clock_tree eco_routed $partitions $latencies
report_stage_timing eco_routed

# Keep the scan enable's tree out of repair
# As in global route, because sign-off holds it constant.
set scan_nets [lmap net [tree_nets [[$block findBTerm scan_en] getNet]] {sta::find_net [$net getName]}]

# Repair in rounds until clean
# Each round repairs on the extracted layout, legalizes only the new and resized cells, routes only their nets again
# and extracts once more. Unchanged nets keep their extracted parasitics during repair, and only the changed ones are
# estimated from placement, so small margins serve. A round that changes no cell and no net ends the loop.
set spef $build_dir/reports/eco_routed.spef
set round 0
while {$round < $::env(ECO_ROUNDS)} {
  incr round
  set label eco_round$round
  set snapshot [eco_snapshot]
  set_dont_touch $scan_nets
  global_route -start_incremental

  # Level the partitions with the registers facing them
  rebalance_partitions $partitions $latencies

  # Repair slew, load, setup and hold
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  repair_hold $::env(ECO_HOLD_MARGIN)
  unset_dont_touch $scan_nets
  eco_legalize $snapshot
  lassign [eco_changes $snapshot] changed dirty
  puts "$label: [llength $changed] cells new, resized or moved, [llength $dirty] nets to route again"
  if {![llength $changed] && ![llength $dirty]} {
    global_route -end_incremental
    break
  }
  set violations [eco_route $label $dirty]
  if {$violations} {
    error "$label: $violations routing or antenna violations left, listed in $build_dir/reports/${label}_drc.rpt"
  }
  extract_apart $label
  set spef $build_dir/reports/$label.spef
  report_clock_tree $label $partitions $latencies
  report_stage_timing $label
  if {[electrical_violations] == 0 && [sta::worst_slack -min -corner fast] >= 0} {
    puts "$label: clean"
    break
  }
}
check_placement -verbose
check_keepout_layout eco
report_cell_mix

save_stage eco
file copy -force $spef $build_dir/reports/eco_final.spef
