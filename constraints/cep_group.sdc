# Rule-group partition constraints

source /opt/signoff/sdc.tcl

# Select the mode
# The implementation flow reads this file with no mode set. It then times the functional clock with scan_en left
# free, so that placement and repair also see the shift paths into the scan flops.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "cep_group.sdc: unknown mode $mode"
}

# Core clock
set period [expr {$mode eq "shift" ? 10000.0 : 1000.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable
# Functional mode holds the scan muxes and the clock-gate test enables off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode selects every scan input and holds every clock gate open. The constant goes on the scan muxes
# and not on the port, so that the clock still passes the gates.
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] .. constraints scan_enable.tcl]
  hold_scan_enable_in_shift cep_group.sdc
}
# The flow leaves scan_en free, but it changes only between shifts at 100 MHz, so its paths get ten core cycles.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The state banks have a typical view only, so their own delays get 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port drivers and loads
# The top drives every partition input, the clock included, from a repeater in the channel, and each output sees
# up to 50 um of channel wire and the next repeater's input, about 10 fF. BUFx4 and 10 fF are also the values at
# the top's own pins, so both levels are timed against the same boundary.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Both sides of every partition port are registered. Inputs arrive by 55% of the period and outputs leave by 35%,
# both counted from the mean clock arrival at the registers, in every mode.
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set outside [at_mean_arrival clk]
set_input_delay -max [expr {0.55 * $period}] {*}$outside $inputs
set_input_delay -min 0 {*}$outside $inputs
set_output_delay -max [expr {0.65 * $period}] {*}$outside [all_outputs]
set_output_delay -min 0 {*}$outside [all_outputs]
