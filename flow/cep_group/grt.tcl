# cep_group global route

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/power.tcl
source $::env(FLOW_DIR)/cep_group/clocks.tcl

read_db $build_dir/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $build_dir/reports

# Take the tree's non-default rules off
# The tree builder gives its root nets double spacing, and incremental routing during repair then stopped on
# such a net with a heap underflow (GRT-0183).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route globally
# The platform's script keeps signals on M2 to M6 and clocks on M4 to M6, with a quarter of each layer reserved.
# More of M2 and M3 is then reserved, because with a quarter those two layers carried half their capacity and
# detailed routing met over 20,000 violations on them after its first pass, while M5 and M6 stayed four-fifths
# empty.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M6 0.15
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose

# Time the routed estimate
estimate_parasitics -global_routing
report_port_registers grt_routed
report_stage_timing grt_routed

# Repair slew and setup on global-route parasitics
# Nets to the banks' pins run 40 um up the channels, where there are no rows, and their repeaters can land
# there. Legalization may move a cell up to 50 um vertically, which reaches the rows below the bank row.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement -max_displacement {60 50}
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_design.rpt

# Repair setup and hold on the rerouted nets
# A second round follows the legalized and rerouted repairs. Without it, repeaters that legalization had moved
# left the read-back paths 15 ps short of setup, and hold repairs made in the first round were undone.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0 -hold_margin 5 -repair_tns 100
detailed_placement -max_displacement {60 50}
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_timing.rpt
global_connect
check_placement -verbose
check_supplies

# Check antennas
# The kit's technology LEF has no antenna rules, so this finds nothing and no diode is inserted.
check_antennas

save_stage grt

# Report the stage
estimate_parasitics -global_routing
report_cell_mix
report_port_registers grt
report_stage_timing grt
