# yola_cep floorplan

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/macros.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_lef $::env(GROUP_LEF)
read_verilog $build_dir/synth/1_2_yosys.v
link_design yola_cep
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $::env(SDC_FILE)
check_constraints
report_cell_mix

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions and macros
# Flow-table macro 4h + w holds way w of half h, and report-queue macro m holds the entries with i[0] = m.
proc find_macros {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {(?:g_macro\\?\[|u_group)(\d+)} [$inst getName] -> index]} {
      error "floorplan: no index in [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] != $count || [lindex $found end 0] != $count - 1} {
    error "floorplan: expected $count $master_name, found [llength $found]"
  }
  return [lmap entry $found {lindex $entry 1}]
}
set groups [find_macros $::env(GROUP_MASTER) 4]
set tables [find_macros $::env(TABLE_MASTER) 8]
set queues [find_macros $::env(QUEUE_MASTER) 2]
proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size [lindex $groups 0]] group_width group_height
lassign [master_size [lindex $tables 0]] table_width table_height
lassign [master_size [lindex $queues 0]] queue_width queue_height

# Size the die from the partition array
# The west region is 120 um and the east strip 60 um wide, and 5 um margins lie above and below the array.
set west_width 120.0
set east_width 60.0
set channel 10.0
set margin 5.0
set die_width [expr {$west_width + 2 * $group_width + $channel + $east_width}]
set die_height [expr {2 * $group_height + $channel + 2 * $margin}]
set core_margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um" $die_width $die_height $group_width $group_height]

# Place the partitions in a 2 x 2 array
# u_group0 and u_group1 form the north row, u_group2 and u_group3 the south row, west column first. All stay
# unflipped, so every broadcast pin faces west.
set array_west $west_width
set array_east [expr {$west_width + 2 * $group_width + $channel}]
foreach inst $groups column {0 1 0 1} row {1 1 0 0} {
  set x [expr {$array_west + $column * ($group_width + $channel)}]
  set y [expr {$margin + $row * ($group_height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Place the flow-table macros in two rows of facing pairs
# A macro's pins lie on its west edge, so the first of each pair is mirrored and both pin edges face the 10 um
# channel between them. Half 0 is the north row and half 1 the south row, and the south row is also flipped
# upside down, so that the read-data pins at the foot of each macro lie on the lookup band between the rows.
set table_left 20.0
set pair_gap 2.0
foreach inst $tables index {0 1 2 3 4 5 6 7} {
  set half [expr {$index / 4}]
  set way [expr {$index % 4}]
  set x [expr {$table_left + $way * $table_width + ($way / 2) * $pair_gap + (($way + 1) / 2) * $channel}]
  if {$half == 0} {
    set y [expr {$die_height - $margin - $table_height}]
    set orient [expr {$way % 2 ? "R0" : "MY"}]
  } else {
    set y $margin
    set orient [expr {$way % 2 ? "MX" : "R180"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}
set table_right [expr {$table_left + 4 * $table_width + $pair_gap + 2 * $channel}]

# Place the report-queue macros in the east strip
# They stand one above the other, north of the keep-out, with their pins facing west to the merge and room on
# their east side for the port buffers.
set keepout 40.0
set queue_x [expr {$die_width - 15.0 - $queue_width}]
set queue_middle [expr {($keepout + $die_height - $margin) / 2}]
foreach inst $queues y [list [expr {$queue_middle - 2.0 - $queue_height}] [expr {$queue_middle + 2.0}]] {
  place_macro -macro_name [$inst getName] -location [list $queue_x $y] -orientation R0
}

# Fix every macro
foreach inst [concat $groups $tables $queues] {
  $inst setPlacementStatus FIRM
}

# Reserve the keep-out at the southeast corner
# The sensor site takes no cell and no wire below M8, so its rows are cut and M1 to M7 are obstructed.
set keepout_box [list [expr {$die_width - $keepout}] 0 $die_width $keepout]
create_blockage -region $keepout_box
set tech [[ord::get_db] getTech]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] x1 y1 x2 y2
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq "M8"} break
  odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y2 || [$box xMax] <= $x1} continue
  if {[$box xMin] >= $x1} {
    odb::dbRow_destroy $row
    continue
  }
  set site [$row getSite]
  set sites [expr {($x1 - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Insert taps and cut the rows around the macros
set halo_x 1.08
set halo_y 2.16
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins
# Packet pins, the clock and the core reset enter on the west edge, the clock at mid-height where the channel
# between the partition rows leads east. Report and APB pins leave on the east edge above the keep-out, and the
# scan pins sit on the south edge below the logic that their chains cross.
proc bus {name width {first 0}} {
  set bits {}
  for {set i $first} {$i < $first + $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
proc place_edge {names edge low high} {
  global die_width
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}
set west [concat [bus pkt_tdata 64] [bus pkt_tkeep 8] pkt_tvalid pkt_tlast clk rst_n pkt_tready \
  [bus pkt_tkeep 8 8] [bus pkt_tdata 64 64]]
place_edge $west west $margin [expr {$die_height - $margin}]
set east_middle [expr {$queue_middle - 2.0}]
place_edge [concat [bus rpt_tdata 64] rpt_tvalid rpt_tready] east [expr {$keepout + $margin}] $east_middle
place_edge [concat pclk preset_n apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr] east $east_middle [expr {$die_height - $margin}]

# Place each column's partition chains below it, in the order of the partitions' own scan pins
foreach column {0 1} {
  set names {}
  foreach inst $groups index {0 1 2 3} {
    if {$index % 2 != $column} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction chain]} continue
      set port [[[$iterm getNet] getBTerms] getName]
      lappend names [list [lindex [$iterm getAvgXY] 1] $port]
    }
  }
  set names [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
  set left [expr {$array_west + $column * ($group_width + $channel)}]
  place_edge $names south [expr {$left + 3.0}] [expr {$left + $group_width - 3.0}]
}

# Place the top's own chains below the west region and the APB chain west of the keep-out
set top_chains {}
for {set chain 32} {$chain < 38} {incr chain} {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge $top_chains south $table_left $table_right
place_edge {scan_en} south [expr {$array_east - 5.0}] $array_east
place_edge {{scan_in[38]} {scan_out[38]}} south $array_east [expr {$die_width - $keepout - 2.0}]

# Check that every port was placed
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$term getName] has no place"
  }
}

# Fence the front end's west column
# Ingress, parser and hash stay within 20 um of the west edge, next to the packet pins. The delay line is left
# free to move east along the broadcast path: inside the column it made the die's densest tiles (1.55 W/mm2 at
# full load), far from the keep-out, and it lengthened the broadcast.
set front {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_front/(u_ingress|u_parser|u_hash)/} $name]} {
    lappend front $inst
  }
}
if {![llength $front]} {
  error "floorplan: no cell of the front end's ingress, parser or hash found by name"
}
set region [odb::dbRegion_create $block front_column]
$region setRegionType INCLUSIVE
set column [list $core_margin [expr {$margin + $halo_y}] [expr {$table_left - $halo_x}] \
  [expr {$die_height - $margin - $halo_y}]]
odb::dbBox_create $region {*}[lmap value $column {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region front_column]
set area 0.0
foreach inst $front {
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
lassign $column x1 y1 x2 y2
puts [format "floorplan: front_column holds %d cells, %.0f um2 in %.0f um2" [llength $front] $area \
  [expr {($x2 - $x1) * ($y2 - $y1)}]]

check_macros
save_stage floorplan
