# yola_cep detailed route

source $::env(FLOW_DIR)/common/setup.tcl

read_db $build_dir/grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
file mkdir $build_dir/reports
if {![grt::have_routes]} {
  error "route: $build_dir/grt.odb holds no global routes"
}
set block [ord::get_db_block]

# Route in detail
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

# Check the result
if {![design_is_routed]} {
  error "route: some nets are not routed"
}
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "route: $violations violations left, listed in $build_dir/reports/route_drc.rpt"
}
puts "route: every net routed, no violations left"
set antennas [check_antennas]
if {$antennas} {
  error "route: $antennas nets break antenna rules"
}

# Check the keep-out
source $::env(FLOW_DIR)/yola_cep/keepout.tcl
check_keepout_layout route

save_stage route
