# yola_cep final timing

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/yola_cep/clocks.tcl

read_db $::env(FINAL_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set mode $::env(SIGNOFF_MODE)
file mkdir $build_dir/reports

# Extract the parasitics once and read them at each corner
# The kit has one set of extraction rules, so both corners get the same parasitics. Read with -corner for each,
# the fast corner's hold matches sign-off's.
set spef $build_dir/reports/final_$mode.spef
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Time one mode on the extracted parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

check_constraints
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
report_clock_tree final_$mode $partitions $latencies
report_stage_timing final_$mode
