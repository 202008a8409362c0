# cep_group placement and scan

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/power.tcl
source $::env(FLOW_DIR)/common/macros.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_db $build_dir/pdn.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Adopt the cells that lie in the matcher array's region
# Global placement puts some neighboring logic into the region, and repair adds buffers that join no group.
# Legalization would move every such cell out of the region, so those inside it join the region's group.
proc claim_region_cells {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    set claimed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr claimed
      }
    }
    puts "place: $claimed cells joined region [$region getName]"
  }
}

# Prepare the netlist
remove_buffers
buffer_ports
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $lib/$cell/$port
}
global_connect

# Place globally
# The rest of the logic is spread at 0.5, the density at which the matcher array's gates fill its fence. At 0.62 the
# rest filled only the west half of its free area, and reached 85% of each 10 um tile once scan, the tree and hold
# buffers were added.
global_placement -timing_driven -routability_driven -density 0.5
claim_region_cells

# Move the port buffers to their pins
# Each port's buffer sits at its pin, and the net between them is kept out of repair, so that repeaters and
# hold buffers go behind the buffer. A hold buffer placed on a broadcast pin's net, 352 ps of wire inside the
# partition, saw a 1,045 ps slew in flat timing, while the view showed only the pin's capacitance. Scan ports are
# left alone, because scan insertion connects its flops to their nets.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round(0.5 * $dbu)}]
set port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[string match scan_* [$term getName]]} continue
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set box [$term getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $inst setLocation $x $y
  set_dont_touch [sta::find_net [$net getName]]
  incr port_buffers
}
puts "place: $port_buffers port buffers moved to their pins"
report_cell_mix
save_stage place_global

# Insert scan
insert_scan $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT)
global_connect

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
claim_region_cells

# Repair setup
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -setup_margin 0
claim_region_cells
global_connect

# Legalize
# Global placement leaves a few cells over the banks, up to 21 um from the nearest row, so the displacement
# limit is raised above the default of 27 um sideways and vertically.
detailed_placement -max_displacement {60 30}
optimize_mirroring
check_placement -verbose
report_cell_mix

# Check the result
check_macros
check_constraints
check_supplies

save_stage place

# Report timing with ideal clocks
estimate_parasitics -placement
file mkdir $build_dir/reports
puts [format "place: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $build_dir/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
