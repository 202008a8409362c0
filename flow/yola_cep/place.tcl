# yola_cep placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/power.tcl
source $::env(FLOW_DIR)/common/macros.tcl
source $::env(FLOW_DIR)/yola_cep/scan.tcl

read_db $build_dir/pdn.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep new cells inside the front end's column
# Port and repair buffers join no group, so those that land inside the column are added to it before
# legalization, which would otherwise have to move them out of it.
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
    puts "place: $claimed new cells joined region [$region getName]"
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

# Buffer each partition's share of the shared inputs
# A net that feeds several partitions gets one buffer in front of each partition's pins, so that no driver
# carries more than one partition's load over a long wire. The partition's view gives only a pin capacitance,
# and a single repeater for all four partitions left a broadcast bit with a 1,045 ps slew inside u_group3, which
# only flat timing saw. The clock is left to the tree builder, and the scan enable, which sign-off holds
# constant, to repair. The buffers go in ahead of global placement, whose timing-driven repair otherwise chains
# its own buffers from partition to partition, so that no net fed two partitions any more and a broadcast bit
# reached u_group1 over 124 um of wire from one BUFx3 (a 520 ps slew at the pin).
proc partition_buffer_location {name iterms offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] / double($dbu) - $offset}]
  } else {
    set x [expr {[$box xMax] / double($dbu) + $offset}]
  }
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  return [list $x $y]
}

proc partition_loads {net} {
  set loads [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(GROUP_MASTER) || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {clk scan_en}} continue
    dict lappend loads [$inst getName] $iterm
  }
  return $loads
}

proc buffer_partition_inputs {cell offset} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads [partition_loads $net]
    if {[dict size $loads] < 2} continue
    foreach {name iterms} $loads {
      set pins [lmap iterm $iterms {sta::find_pin "$name/[[$iterm getMTerm] getName]"}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [partition_buffer_location $name $iterms $offset] \
        -buffer_name partition_input
      incr count
    }
  }
  puts "place: $count partition input buffers inserted"
}

# Put the partition buffers back beside their pins
# Global placement pulls them toward their drivers, and the nets behind them are kept out of repair.
proc place_partition_buffers {offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match partition_input* [$inst getName]]} continue
    set loads [partition_loads [[$inst findITerm Y] getNet]]
    if {[dict size $loads] != 1} {
      error "place: [$inst getName] drives [dict size $loads] partitions"
    }
    set name [lindex [dict keys $loads] 0]
    lassign [partition_buffer_location $name [dict get $loads $name] $offset] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "place: $count partition input buffers placed beside their pins"
}

buffer_partition_inputs $::env(GROUP_INPUT_BUFFER) 2.0

# Keep repair off the nets between those buffers and the partitions
foreach inst [$block getInsts] {
  if {[string match partition_input* [$inst getName]]} {
    set_dont_touch [sta::find_net [[[$inst findITerm Y] getNet] getName]]
  }
}

# Place globally
# The top's own cells fill about 5% of the rows between the macros, so routability-driven placement has nothing
# to gain here and is left out.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
save_stage place_global

# Insert scan
insert_top_scan $::env(SCAN_DOMAINS) $::env(SCAN_CHAIN_LIMIT) $::env(SCAN_LAST_EXCLUDE)
global_connect
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
place_partition_buffers 2.0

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
detailed_placement

# Repair what legalization moved
estimate_parasitics -placement
repair_design
claim_region_cells
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the result
check_macros
check_constraints
check_supplies

# Count the top's own cells and their share of the rows
# Taps and end caps are counted apart, and the utilization is given both over the rows, which the macros and
# partitions leave free, and over the core with the macros and partitions counted in.
set counts [report_cell_mix]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "place: %d cells of the top's own logic, against the planned 16,000" [dict get $counts total]]
puts [format "place: cells %.0f um2, taps %.0f um2, macros and partitions %.0f um2" $cell_area $tap_area $macro_area]
puts [format "place: utilization %.1f%% of the rows, %.1f%% of the core with macros and partitions" \
  [expr {100.0 * ($cell_area + $tap_area) / $row_area}] \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
file mkdir $build_dir/reports
puts [format "place: setup WNS %.1f ps, TNS %.1f ps at slow" [sta::worst_slack -max -corner slow] \
  [sta::total_negative_slack -max -corner slow]]
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $build_dir/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# Draw the placed top without its supply nets
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/place.png
puts "place: wrote $build_dir/place.png"

save_stage place
