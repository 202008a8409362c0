# cep_group sizing on the extracted layout

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/eco_rounds.tcl
source $::env(FLOW_DIR)/common/eco_size.tcl
source $::env(FLOW_DIR)/common/extract.tcl
source $::env(FLOW_DIR)/cep_group/clocks.tcl

read_db $build_dir/eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_max_transition 320 [current_design]

# Size the cells of the paths that the repair rounds left short, on the extraction of their last round
# The routed repair of the partition left one read-back path to cfg_rdata 2.4 ps short at SS, its last buffer
# driving 30.5 fF of wire that the rounds' placement estimate underrated.
set spef [size_on_extraction size $build_dir/reports/eco_final.spef -margin $::env(SIZE_SETUP_MARGIN) \
  -report report_port_registers -violations warn]
report_stage_timing size
check_placement -verbose
report_cell_mix

save_stage size
file copy -force $spef $build_dir/reports/size_final.spef
