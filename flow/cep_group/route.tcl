# cep_group detailed route

source $::env(FLOW_DIR)/common/setup.tcl

read_db $build_dir/grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
file mkdir $build_dir/reports
if {![grt::have_routes]} {
  error "route: $build_dir/grt.odb holds no global routes"
}

# Route in detail
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/reports/route_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1

# Check the result
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations left"
if {$violations} {
  error "route: $violations violations, listed in $build_dir/reports/route_drc.rpt"
}
if {![design_is_routed]} {
  error "route: some nets are not routed"
}
check_antennas

save_stage route
