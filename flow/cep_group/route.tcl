# cep_group detailed route

source $::env(FLOW_DIR)/common/setup.tcl

read_db $build_dir/grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
file mkdir $build_dir/reports
if {![grt::have_routes]} {
  error "route: $build_dir/grt.odb holds no global routes"
}

# Route in detail
# ROUTE_ITERATIONS bounds the router's passes. A first pass through the flow can stop early and carry its
# violations to sign-off, which lists them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -drc_report_iter_step 1 -verbose 1

# Check the result
if {![design_is_routed]} {
  error "route: some nets are not routed"
}
set violations [drt::detailed_route_num_drvs]
set channel [open $build_dir/reports/route_violations.txt w]
puts $channel $violations
close $channel
if {$violations} {
  puts "route: WARNING $violations violations left after $::env(ROUTE_ITERATIONS) passes, listed in\
    $build_dir/reports/route_drc.rpt"
} else {
  puts "route: no violations left"
}
check_antennas

save_stage route
