# cep_group repair on the routed layout

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/power.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/extract.tcl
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
extract_apart ${stage}_routed
report_port_registers ${stage}_routed
report_stage_timing ${stage}_routed

# Repair in rounds until clean
# Each round repairs on the extracted layout, legalizes only the new and resized cells, routes only their nets
# again and extracts once more. Unchanged nets keep their wires and their extracted parasitics during repair,
# and only the changed ones are estimated from placement, so small margins serve. A round that changes no cell
# ends the loop. With every signal routed again instead (ECO_REROUTE set to all), the clock wires moved too: a
# round at margins of 25% of slew, 10 ps of setup and 20 ps of hold left setup 42.1 ps short and a port
# register 38.0 ps from the registers' mean arrival. The hold margin also covers hold read flat at the top, a
# few ps worse than on the partition alone.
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
  extract_apart $label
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
