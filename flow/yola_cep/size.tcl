# yola_cep sizing on the extracted layout

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/eco_rounds.tcl
source $::env(FLOW_DIR)/common/eco_size.tcl
source $::env(FLOW_DIR)/common/eco_split.tcl
source $::env(FLOW_DIR)/common/extract.tcl
source $::env(FLOW_DIR)/yola_cep/clocks.tcl
source $::env(FLOW_DIR)/yola_cep/keepout.tcl

read_db $build_dir/eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints in the functional mode on the last round's extraction
# As in the repair stage, so that the port budgets count from the register that sign-off picks. The stage sizes for
# setup, which the flow's own mode cannot show: it times scan_en, which sign-off holds constant, and the 88 scan-enable
# endpoints at -670 ps hid three endpoints of u_front/u_ingress that a build with the budgets counted as sign-off
# counts them ended at up to -6.8 ps at SS. The repair rounds have done the hold repair of the shift paths by then.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/eco_final.spef
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_max_transition 320 [current_design]

# Split the long nets over the slew limit, then upsize the drivers of the nets still over it, on the extraction of
# the last repair round
# The top's third repair round stopped in repair_timing (RSZ-0074: a net that the round's slew repair had changed
# had a global route to only one of its 19 pins), so the top's rounds end after two. The pins that they left over
# 320 ps lay at the far ends of nets that run round a partition through its channels (220 um of wire from a BUFx24
# in run yola_cep-leaf-1, whose size stage upsized that driver without effect), so a repeater goes half way along
# each such wire first. Pins within 5% of the limit count as over it, since rerouting the changed nets' neighbours
# moves other wires: after that run's size stage sign-off read a third pin at 321.4 ps. On that run's repair
# rounds the pass split two nets (224 and 201 um of wire) half way along the channel under u_group1, and its
# second round found no pin over 304 ps. Setup is then sized on the same extraction, in the functional mode read
# above.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/eco_final.spef
}
set spef [split_on_extraction size $build_dir/reports/eco_final.spef -limit 320 -slew_margin 5 -violations error]
set spef [size_on_extraction size $spef -repair {slew setup} -margin 5 -violations error]
report_stage_timing size
check_placement -verbose
check_keepout_layout size
report_cell_mix

save_stage size
file copy -force $spef $build_dir/reports/size_final.spef
