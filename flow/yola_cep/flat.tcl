# yola_cep drivers sized for flat timing across the hierarchy

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/eco_rounds.tcl
source $::env(FLOW_DIR)/common/extract.tcl
source $::env(FLOW_DIR)/yola_cep/clocks.tcl
source $::env(FLOW_DIR)/yola_cep/keepout.tcl

read_db $build_dir/size.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/size_final.spef
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_max_transition 320 [current_design]

# Give each listed driver its new master
# The list (flow/yola_cep/flat_sizes.txt) names the drivers and why. A name that is missing, or a master that the
# library lacks or whose pins differ, stops the stage. The resized cells are legalized with the others locked,
# and their nets and their neighbours' nets are routed again and extracted as in a repair round.
set block [ord::get_db_block]
set sizes {}
set channel [open $::env(FLOW_DIR)/yola_cep/flat_sizes.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> name master]} {
    error "flat: cannot read the line '$line' of flat_sizes.txt"
  }
  lappend sizes $name $master
}
close $channel
if {![llength $sizes]} {
  error "flat: flat_sizes.txt lists no driver"
}
report_stage_timing flat_before
set snapshot [eco_snapshot]
global_route -start_incremental
foreach {name master} $sizes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "flat: no instance $name"
  }
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} {
    error "flat: no master $master"
  }
  set old [[$inst getMaster] getName]
  if {![$inst swapMaster $new]} {
    error "flat: $name ($old) cannot take the master $master"
  }
  puts "flat: $name from $old to $master"
}
eco_legalize $snapshot
lassign [eco_changes $snapshot] changed dirty
set neighbours [neighbour_nets $changed $dirty]
puts "flat: [llength $changed] cells resized or moved, [llength $dirty] nets and [llength $neighbours] of their\
  neighbours' nets routed again"
set spef [route_and_extract flat [lsort -unique [concat $dirty $neighbours]] error]
report_stage_timing flat
check_placement -verbose
check_keepout_layout flat
report_cell_mix

save_stage flat
file copy -force $spef $build_dir/reports/flat_final.spef
