# yola_cep global route

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/power.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/yola_cep/clocks.tcl

read_db $build_dir/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Find the partitions and their latency
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(GROUP_MASTER)} {
    lappend partitions $inst
  }
}
set latencies [dict create]
foreach corner {slow fast} {
  dict set latencies $corner [partition_latency $::env(GROUP_MASTER) clk $corner]
}

# Route globally and check the overflow
# global_route stops on overflow by itself, after a full or an incremental route. Its final report is read as
# well, so that a route that ends with overflow, or whose report has changed, cannot pass unseen.
proc route_globally {args} {
  utl::teeStringBegin
  global_route {*}$args -verbose
  set text [utl::teeStringEnd]
  if {![regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text line horizontal vertical total]} {
    error "grt: no total overflow in the router's report"
  }
  if {$total} {
    error "grt: $total overflow left, $horizontal horizontal and $vertical vertical"
  }
  puts "grt: no overflow"
}

# Check that no guide below M8 lies over the keep-out
# A guide counts when its centre lies inside the keep-out, because guides are whole routing cells and those along
# its edge reach a little way in.
proc check_keepout {} {
  set block [ord::get_db_block]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "grt: expected the keep-out as the only placement blockage, found [llength $blockages]"
  }
  set keepout [[lindex $blockages 0] getBBox]
  set top [[[ord::get_db] getTech] findLayer M8]
  set found 0
  set guides 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      incr guides
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] >= [$top getRoutingLevel]} continue
      set box [$guide getBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > [$keepout xMin] && $x < [$keepout xMax] && $y > [$keepout yMin] && $y < [$keepout yMax]} {
        puts "grt: [$net getName] has a guide on [$layer getName] over the keep-out"
        incr found
      }
    }
  }
  if {!$guides} {
    error "grt: the database holds no route guides"
  }
  if {$found} {
    error "grt: $found guides below M8 over the keep-out"
  }
  puts "grt: none of $guides guides below M8 lies over the keep-out"
}

# Take the tree's non-default rules off
# The tree builder gives its root nets double spacing, and incremental routing during repair has stopped on such
# a net with a heap underflow (GRT-0183).
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route globally
# The platform's script keeps signals on M2 to M7 and clocks on M4 to M7, with a quarter of each layer reserved.
source $::env(FASTROUTE_TCL)
pin_access
route_globally -congestion_iterations 30 -congestion_report_file $build_dir/reports/grt_congestion.rpt
check_keepout

# Time the routed estimate
estimate_parasitics -global_routing
report_clock_tree grt_routed $partitions $latencies
report_stage_timing grt_routed

# Repair slew and load on global-route parasitics
# A fifth of each limit is kept in hand, because extraction put 22 pins over the slew limit, by up to 64 ps,
# where the global-route estimate put 4.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
route_globally -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_design.rpt

# Keep the scan enable's tree out of timing repair
# In the flow's own mode, the paths from scan_en to the pclk flops fall under the bound between the clocks, which
# scan_en's multicycle path does not lift, and no repair can meet it. Rebuffering scan_en's 2,700 loads stopped
# incremental routing with an edge usage overflow (GRT-0228). The modes that sign-off times hold scan_en constant.
set scan_nets [lmap net [tree_nets [[$block findBTerm scan_en] getNet]] {sta::find_net [$net getName]}]
set_dont_touch $scan_nets

# Repair setup on the rerouted nets
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
route_globally -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_setup.rpt

# Repair setup and hold again
# A second round follows the legalized and rerouted repairs, as in the partition, where moved repeaters and
# undone hold repairs otherwise left setup and hold short. Hold keeps only the 5 ps of the tree stage, because
# the repair on the routed layout now mends what extraction reads worse, such as the delay line's scan paths
# (12 ps), without routing the rest again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold 5
detailed_placement
route_globally -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_timing.rpt
unset_dont_touch $scan_nets

# Repair slew and load once more
# Timing repair and legalization left a few nets over the slew limit, up to 365 ps against 320 ps.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
route_globally -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_final.rpt
global_connect
check_placement -verbose
check_supplies
check_keepout

# Check antennas
# The kit's technology LEF has no antenna rules and the platform names no diode, so there is nothing to repair,
# and a violation found here stops the flow.
set antennas [check_antennas]
if {$antennas} {
  error "grt: $antennas nets break antenna rules"
}

save_stage grt

# Report the stage
estimate_parasitics -global_routing
report_cell_mix
report_clock_tree grt $partitions $latencies
report_stage_timing grt
