# cep_group repair on the routed layout

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/power.tcl
source $::env(FLOW_DIR)/cep_group/clocks.tcl

set stage $::env(ECO_STAGE)
read_db $build_dir/$::env(ECO_SOURCE).odb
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
write_spef $build_dir/reports/${stage}_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/${stage}_routed.spef
}
report_port_registers ${stage}_routed
report_stage_timing ${stage}_routed

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Strengthen the clock leaves with the slowest edges
# A few rule-register leaves run long wires to their flops, whose clock slew at TT was just over the 60 ps
# limit. Their buffers go up to the largest size, which also moves those flops' clock a little earlier.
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
  if {![string match BUF* $master]} {
    puts "$stage: WARNING clock leaf driver $name is a $master, left as it is"
    continue
  }
  replace_cell $cell BUFx16f_ASAP7_75t_L
  puts "$stage: $name from $master to BUFx16f_ASAP7_75t_L"
}

# Repair slew, setup and hold
# Unchanged nets keep their extracted parasitics, and the repaired ones are estimated from placement. The
# margins cover the full reroute below in one round: with margins of 10% of slew, 5 ps of setup and 10 ps of
# hold, a reroute left scan paths up to 12.6 ps short of hold at FF, a repeater chain at 0.409 ns against the
# 0.32 ns limit and two paths 5.2 ps short of setup. The hold margin also covers hold read flat at the top, a few
# ps worse than on the partition alone.
global_route -start_incremental
repair_design -slew_margin 25
repair_timing -setup -hold -setup_margin 10 -hold_margin 20 -repair_tns 100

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
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "$stage: $changed cells new, resized or moved"
global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_congestion.rpt

# Route every signal again on the updated guides
# Rerouting only the changed nets left the router with about 580,000 violations after its first pass, with the
# other wires in place. From the guides alone it converges as the first route did.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -drc_report_iter_step 1 -verbose 1
if {![design_is_routed]} {
  error "$stage: some nets are not routed"
}
set violations [drt::detailed_route_num_drvs]
set channel [open $build_dir/reports/${stage}_violations.txt w]
puts $channel $violations
close $channel
if {$violations} {
  puts "$stage: WARNING $violations violations left, listed in $build_dir/reports/${stage}_drc.rpt"
} else {
  puts "$stage: no violations left"
}
check_antennas
global_connect
check_placement -verbose
report_cell_mix

save_stage $stage

# Time the repaired layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/reports/${stage}_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/${stage}_final.spef
}
report_port_registers $stage
report_stage_timing $stage
