# cep_group clock tree

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/power.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/cep_group/clocks.tcl

read_db $build_dir/place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Release the matcher array's fence
# The fence steered the array to the southeast corner during placement. Left in place, it would push every clock
# and repair buffer that legalization finds inside it out of the region, away from its loads.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Take the state banks off the tree
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers. The banks
# are joined to the register tree once it is built.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    set pin [$inst findITerm clk]
    set bank_root [$pin getNet]
    $pin disconnect
    lappend banks $inst
  }
}
puts "cts: [llength $banks] bank clock pins taken off [$bank_root getName]"

# Build the tree
# The platform estimates clock wires at the average signal layer, nearly three times M5's resistance, where the
# tree's upper levels are routed. Leaf clusters are kept under 30 um across, because wider ones left registers
# at the west edge with over 100 ps of clock slew at the slow corner.
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30
hang_banks $banks $bank_root BUFx12_ASAP7_75t_L

# Balance the port registers against the mean
# This comes before the constraints are read again, because the port budgets then refer to a register near the
# mean, and OpenSTA cannot replace such a delay later in the session.
set_propagated_clock [all_clocks]
trim_delay_chains
set root_gate [$block findInst u_clocking/u_root_gate/u_icg]
centre_port_registers [[$root_gate findITerm GCLK] getNet]

# Time the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_port_registers cts_tree
report_stage_timing cts_tree

# Reorder the chains by clock leaf
# Stitched by place alone, neighbours in a chain often hung on different leaves, and 2,000 of the 2,450 chains
# of hold buffers in the partition's earlier build sat on shift paths.
reorder_chains $::env(SCAN_CHAINS) fast
estimate_parasitics -placement

# Repair setup, then hold at both corners
# Hold keeps 5 ps in hand, because flat timing across the top reads hold inside a partition 4 to 6 ps worse.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold 5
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
report_port_registers cts
report_stage_timing cts
