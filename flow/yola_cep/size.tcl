# yola_cep sizing on the extracted layout

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/eco_rounds.tcl
source $::env(FLOW_DIR)/common/eco_size.tcl
source $::env(FLOW_DIR)/common/extract.tcl
source $::env(FLOW_DIR)/yola_cep/clocks.tcl
source $::env(FLOW_DIR)/yola_cep/keepout.tcl

read_db $build_dir/eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_max_transition 320 [current_design]

# Upsize the drivers of the nets that the repair rounds left over the slew limit, on the extraction of their last
# round
# The top's third repair round stopped in repair_timing (RSZ-0074: a net that the round's slew repair had changed
# had a global route to only one of its 19 pins), so the top's rounds end after two, with two pins in u_regs over
# 320 ps on their placement estimates. Setup is left to the rounds: the flow times scan_en, which sign-off holds
# constant, and its 88 scan-enable endpoints are all that the flow finds short.
set spef [size_on_extraction size $build_dir/reports/eco_final.spef -repair slew -violations error]
report_stage_timing size
check_placement -verbose
check_keepout_layout size
report_cell_mix

save_stage size
file copy -force $spef $build_dir/reports/size_final.spef
