# cep_group final timing

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/cep_group/clocks.tcl

read_db $::env(FINAL_DIR)/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FINAL_DIR)/cep_group_$corner.spef
}
file mkdir $build_dir/reports

# Time one mode on the extracted parasitics
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

check_constraints
report_port_registers final_$mode
report_stage_timing final_$mode
