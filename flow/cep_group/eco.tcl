# cep_group repair on the routed layout

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/power.tcl
source $::env(FLOW_DIR)/common/eco.tcl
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
define_process_corner -ext_model_index 0 routed
eco_extract ${stage}_routed
report_port_registers ${stage}_routed
report_stage_timing ${stage}_routed

# Repair in rounds until clean
# Each round repairs on the extracted layout, legalizes only the new and resized cells, routes again and
# extracts once more. A round that changes no cell ends the loop. Routing only the 335 changed nets of a round,
# with the other wires in place, reached 1,533,012 violations after the router's first pass here, in a session
# that had extracted the layout itself (the top now extracts in a session of its own and routes only its
# changes). The partition routes every signal again (ECO_REROUTE), which moves unchanged wires too, and the
# margins cover that: with 10% of slew, 5 ps of
# setup and 10 ps of hold, such a reroute left scan paths up to 12.6 ps short of hold at FF, a repeater chain at
# 0.409 ns against the 0.32 ns limit and two paths 5.2 ps short of setup. The hold margin also covers hold read
# flat at the top, a few ps worse than on the partition alone.
set spef $build_dir/reports/${stage}_routed.spef
set round 0
while {$round < $::env(ECO_ROUNDS)} {
  incr round
  set label ${stage}_round$round
  set snapshot [eco_snapshot]
  global_route -start_incremental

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
    if {![string match BUF* $master] || $master eq "BUFx16f_ASAP7_75t_L"} {
      puts "$label: WARNING clock leaf driver $name is a $master, left as it is"
      continue
    }
    replace_cell $cell BUFx16f_ASAP7_75t_L
    puts "$label: $name from $master to BUFx16f_ASAP7_75t_L"
  }

  # Repair slew, setup and hold
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  repair_hold $::env(ECO_HOLD_MARGIN)
  eco_legalize $snapshot
  lassign [eco_changes $snapshot] changed dirty
  puts "$label: [llength $changed] cells new, resized or moved, [llength $dirty] nets to route again"
  if {![llength $changed]} {
    global_route -end_incremental
    break
  }
  # Take up every signal wire once global routing has followed the changes
  # Taken up first, every net would count as changed there, and incremental global routing of all of them ran
  # on one thread for over 17 minutes.
  if {$::env(ECO_REROUTE) eq "all"} {
    global_route -end_incremental
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -start_incremental
    set dirty {}
  }
  set violations [eco_route $label $dirty]
  if {$violations} {
    puts "$label: WARNING $violations routing violations left, listed in $build_dir/reports/${label}_drc.rpt"
  }
  eco_extract $label
  set spef $build_dir/reports/$label.spef
  report_port_registers $label
  report_stage_timing $label
  if {[electrical_violations] == 0 && [sta::worst_slack -min -corner fast] >= 0
      && [sta::worst_slack -max -corner slow] >= 0} {
    puts "$label: clean"
    break
  }
}
check_placement -verbose
report_cell_mix

save_stage $stage
file copy -force $spef $build_dir/reports/${stage}_final.spef
