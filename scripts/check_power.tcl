# Power of the bench's workloads

# Read the typical cells and both levels' netlists
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_GROUP)
read_verilog $::env(POWER_TOP)
link_design yola_cep

# Apply the functional constraints
set ::SIGNOFF_MODE func
source $::env(POWER_SDC)

# Read the parasitics of both levels where they exist
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_GROUP_SPEF) ne ""} {
  foreach instance [get_cells -filter "ref_name == cep_group" *] {
    read_spef -path [get_full_name $instance] $::env(POWER_GROUP_SPEF)
  }
}
set out $::env(POWER_OUT)
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt

# Report each workload from its activity
foreach {name activity} $::env(POWER_ACTIVITY) {
  puts "power: reading the activity of $name from $activity"
  read_saif -scope $::env(POWER_SCOPE) $activity
  report_activity_annotation > $out/annotation_$name.rpt
  report_power -format json > $out/power_$name.json

  # Write each leaf instance's power for the density map
  if {$name eq $::env(POWER_INSTANCES)} {
    set cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
    report_power -instances $cells -format json > $out/instances_$name.json
    puts "power: wrote the power of [llength $cells] instances"
  }
}
puts "power: done"
