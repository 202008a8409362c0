# cep_group floorplan

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/macros.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design cep_group
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $::env(SDC_FILE)
check_constraints
report_cell_mix

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Find the state banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 8} {
  error "floorplan: expected 8 $::env(MACRO_MASTER) banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Measure the content
# Every DFFHQN becomes its SDFH twin in the scan stage, so the core is sized for the scan flops.
proc scan_area {master} {
  set name [$master getName]
  if {[regsub {^DFFHQN(x\d+)} $name {SDFH\1} twin_name]} {
    set master [[ord::get_db] findMaster $twin_name]
  }
  expr {[$master getWidth] * [$master getHeight]}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  } else {
    set cell_area [expr {$cell_area + [scan_area $master] / double($dbu) / $dbu}]
  }
}
puts [format "floorplan: cells %.1f um2 as scan flops, macros %.1f um2" $cell_area $macro_area]

# Build the floorplan for one core side
# The banks form one row along the north edge in facing pairs, so the pins of each pair (on the west edge of an
# unflipped bank) face a shared channel. Every bank is also mirrored top to bottom, which brings its clock pin
# from the north corner to the south one, next to the rows. The halo removes the rows in each channel and above
# and below the row.
set margin 0.27
set channel 5.4
set halo_x [expr {$channel / 2}]
set halo_y 2.16
proc build_floor {side} {
  global block dbu banks bank_width bank_height margin channel halo_x halo_y site_width
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }
  set die [expr {$side + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $die $die] \
    -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]] \
    -site $::env(PLACE_SITE)
  source $::env(MAKE_TRACKS)

  # Place the banks on the site grid, with their pins on the M4 tracks
  # The banks' y is half an M4 track (0.024 um) below a multiple of 2.16 um, the smallest step that is a whole
  # number of rows (0.27 um) and of M4 tracks (0.048 um). The mirrored pins then sit on the tracks.
  set pair_width [expr {2 * $bank_width + $channel}]
  set row_width [expr {4 * $pair_width}]
  set x [expr {$margin + ($side - $row_width) / 2}]
  set y [expr {floor(($margin + $side - $bank_height) / 2.16) * 2.16 - 0.024}]
  foreach inst $banks index {0 1 2 3 4 5 6 7} {
    set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {$index % 2 ? "MX" : "R180"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $bank_width + ($index % 2 ? 0 : $channel)}]
  }

  # Insert taps and cut the rows around the banks
  tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y $halo_y
}

# Size the core for the target utilization
# Taps are measured on a first floorplan and the core is built again with them counted.
proc tap_area {} {
  global block dbu
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
  return $area
}
# The side never passes the outline that the top's floorplan holds, less the pin margin.
proc core_side {area} {
  global row_height margin
  set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
  set sized [expr {ceil(sqrt($area / $target) / $row_height) * $row_height}]
  set outline [expr {floor(($::env(DIE_SIDE) - 2 * $margin) / $row_height + 1e-6) * $row_height}]
  return [expr {min($sized, $outline)}]
}
set side [core_side [expr {$cell_area + $macro_area}]]
build_floor $side
set side [core_side [expr {$cell_area + $macro_area + [tap_area]}]]
build_floor $side
set utilization [expr {100.0 * ($cell_area + $macro_area + [tap_area]) / ($side * $side)}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%% with scan flops" $side $side $utilization]

# Place the pins
# Broadcast pins and the clock and reset, which arrive with the broadcast from the west region, go on the west
# edge below the bank row. Configuration and result pins face the east strip, and scan pins the south edge.
set core_left $margin
set core_right [expr {$margin + $side}]
set die_side [expr {$side + 2 * $margin}]
set bank_bottom [expr {[[[lindex $banks 0] getBBox] yMin] / double($dbu)}]
set pin_low [expr {$margin + 2.0}]
set pin_high [expr {$bank_bottom - $halo_y - 2.0}]
# List the bits of a bus
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
# Spread pins evenly along an edge
# place_pin snaps each pin to a track and pulls it onto the die edge, and reports that for every pin.
suppress_message PPL 70
proc place_edge {names edge low high} {
  global die_side
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_side $position] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}
set west [concat [lrange [bus bc_data 128] 0 63] [bus bc_lo 4] [bus bc_hi 4] bc_first bc_last bc_valid \
  clk rst_n bc_wake bc_fresh [bus bc_flow 11] [lrange [bus bc_data 128] 64 127]]
place_edge $west west $pin_low $pin_high
set east [concat grp_valid [bus grp_match 4] grp_enable cfg_valid cfg_write [bus cfg_addr 7] [bus cfg_wdata 32] \
  [bus cfg_rdata 32]]
place_edge $east east $pin_low $pin_high
set width [expr {$core_right - $core_left}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set center [expr {$core_left + ($chain + 0.5) * $width / $::env(SCAN_CHAINS)}]
  place_edge [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$center - 0.5}] [expr {$center + 0.5}]
}
place_edge scan_en south [expr {$core_left + $width / 2 - 0.5}] [expr {$core_left + $width / 2 + 0.5}]

# Check that every port was placed
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$term getName] has no place"
  }
}

# Steer the matcher array to the southeast
# The array gets an exclusive region anchored at the core's southeast corner, sized to hold its cells at the
# placement density. The array then fills the region up to the corner, which borders the top's keep-out in the
# southeast partition.
set match_prefix ""
set channel_file [open $build_dir/synth.v]
while {[gets $channel_file line] >= 0} {
  if {[regexp "^\\s*\\\\?\\S*$::env(MATCH_MODULE)\\S*\\s+(\\S+)\\s*\\($" $line -> instance]} {
    set match_prefix $instance
  }
}
close $channel_file
if {$match_prefix eq ""} {
  error "floorplan: no instance of $::env(MATCH_MODULE) in the netlist"
}
set match_insts {}
set match_area 0.0
# The copies of the rules that the classifier and the matchers read join the array. Each copy bit feeds every lane,
# so with the copies inside, one wire per rule bit crosses the region's edge and the fanout stays within it. Left
# outside, they crowded the edge beside the bank row and global route overflowed there.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "$match_prefix/*" $name] || [string match "*.packet_value*" $name]} {
    lappend match_insts $inst
    set match_area [expr {$match_area + [scan_area [$inst getMaster]] / double($dbu) / $dbu}]
  }
}
set region_area [expr {$match_area / $::env(MATCH_DENSITY)}]
set region_height [expr {min(sqrt($region_area), $bank_bottom - $halo_y - $margin)}]
set region_height [expr {floor($region_height / $row_height) * $row_height}]
set region_width [expr {ceil($region_area / $region_height / $site_width) * $site_width}]
set region [odb::dbRegion_create $block match_array]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round(($core_right - $region_width) * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round(($margin + $region_height) * $dbu)}]
set group [odb::dbGroup_create $region match_array]
foreach inst $match_insts {
  $group addInst $inst
}
puts [format "floorplan: %s and the rule copies (%d cells, %.1f um2) fenced in %.1f x %.1f um at the southeast corner" \
  $match_prefix [llength $match_insts] $match_area $region_width $region_height]

check_macros
save_stage floorplan
