# yola_cep clock tree

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/power.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/yola_cep/clocks.tcl

read_db $build_dir/place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Release the front end's fence
# Left in place, it would push every clock and repair buffer that legalization finds inside the column out of it,
# away from its loads.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer the inputs that reach a cell other than a buffer
# Placement buffers the ports before the chains are stitched, so a scan input that synthesis left unconnected
# reaches its first flop directly (scan_in[38]). The clock ports are left to the tree.
lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_master
set dbu [$block getDbUnitsPerMicron]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in {clk pclk}} continue
  set loads [$net getITerms]
  if {![llength [lsearch -all -inline -not -regexp [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] {^BUF}]]} continue
  set box [[lindex [$term getBPins] 0] getBBox]
  insert_buffer -buffer_cell $buffer_master -load_pins [lmap iterm $loads {timing_pin $iterm}] \
    -buffer_name input_[regsub -all {\W} [$term getName] _] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  puts "cts: [$term getName] buffered"
}

# Take the SRAMs, partitions and ungated flops off the tree
# The tree builder gives macros a tree of their own, which clocks SRAMs well ahead of the registers. It also
# delays the few ungated flops with a chain of buffers to meet the branches below the clock gates, and
# overshoots, and clocks them across 100 um from one buffer. The SRAMs and flops are hung on the tree once it
# is built, and the partitions get a branch of their own.
set port_net [[$block findBTerm clk] getNet]
set srams {}
set partitions {}
set flops {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master in [list $::env(TABLE_MASTER) $::env(QUEUE_MASTER)]} {
    lappend srams $iterm
  } elseif {$master eq $::env(GROUP_MASTER)} {
    lappend partitions $inst
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    lappend flops $iterm
  } else {
    continue
  }
  $iterm disconnect
}
if {[llength $partitions] != 4} {
  error "cts: clk reaches [llength $partitions] partitions, not 4"
}
puts "cts: [llength $srams] SRAMs, [llength $partitions] partitions and [llength $flops] flops taken off clk"

# Build the trees
# The platform estimates clock wires at the average signal layer, nearly three times M5's resistance, where the
# trees' upper levels are routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30
set roots [lmap iterm [$port_net getITerms] {$iterm getInst}]
if {[llength $roots] != 1} {
  error "cts: clk drives [llength $roots] cells after the tree is built, not one root"
}
set tree_root [lindex $roots 0]

# Level the gated branches, then hang the SRAMs and the ungated flops on the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
level_gates $port_net
note_register_mean $tree_root
hang_sinks [cluster_pins $flops 30] $port_net flops
hang_sinks [lmap pin $srams {list $pin}] $port_net sram

# Measure the mean again, because the taps load the tree
note_register_mean $tree_root

# Deliver the partitions' clock pins early by their own latency
# This comes before the constraints are read again, because the port budgets then refer to a register near the
# mean, and OpenSTA cannot replace such a delay later in the session.
set branch_root [feed_partitions $partitions $port_net]
set latencies [dict create]
foreach corner {slow fast} {
  dict set latencies $corner [partition_latency $::env(GROUP_MASTER) clk $corner]
}
balance_partitions $partitions $latencies $tree_root $branch_root

# Time the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_tree cts_tree $partitions $latencies
report_stage_timing cts_tree

# Reorder the top's own chains by clock leaf
foreach {clock first count} $::env(SCAN_DOMAINS) {
  reorder_chains $count fast $first $::env(SCAN_LAST_EXCLUDE)
}
estimate_parasitics -placement

# Keep the scan enable's tree out of timing repair
# In the flow's own mode, the paths from scan_en to the pclk flops fall under the bound between the clocks, which
# scan_en's multicycle path does not lift, and no repair can meet it, so its 2,700 loads are not rebuffered in
# vain. The modes that sign-off times hold scan_en constant.
set scan_nets [lmap net [tree_nets [[$block findBTerm scan_en] getNet]] {sta::find_net [$net getName]}]
set_dont_touch $scan_nets

# Repair setup, then hold at both corners
# Hold keeps 5 ps in hand, because flat timing across the hierarchy reads hold 4 to 6 ps worse than the views.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold 5
unset_dont_touch $scan_nets
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
report_cell_mix
check_supplies

save_stage cts

# Report the repaired tree
estimate_parasitics -placement
report_clock_tree cts $partitions $latencies
report_stage_timing cts
