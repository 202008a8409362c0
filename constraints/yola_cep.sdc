# Yola-CEP top-level constraints

source /opt/signoff/sdc.tcl

# Select the mode
# The implementation flow reads this file with no mode set. It then times the functional clocks with scan_en left
# free, so that placement and repair also see the shift paths into the scan flops.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "yola_cep.sdc: unknown mode $mode"
}

# Core clock
set clk_period [expr {$mode eq "shift" ? 10000.0 : 1000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set pclk_period 10000.0
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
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
  hold_scan_enable_in_shift yola_cep.sdc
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

# The flow-table and report-queue macros have a typical view only, so their own delays get 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Packet input
set at_clk [at_mean_arrival clk]
set_input_delay -max 450 {*}$at_clk [get_ports {pkt_tdata* pkt_tkeep* pkt_tlast pkt_tvalid}]
set_input_delay -min 0 {*}$at_clk [get_ports {pkt_tdata* pkt_tkeep* pkt_tlast pkt_tvalid}]
set_output_delay -max 450 {*}$at_clk [get_ports pkt_tready]
set_output_delay -min 0 {*}$at_clk [get_ports pkt_tready]

# Report output
set_output_delay -max 400 {*}$at_clk [get_ports {rpt_tdata* rpt_tvalid}]
set_output_delay -min 0 {*}$at_clk [get_ports {rpt_tdata* rpt_tvalid}]
set_input_delay -max 400 {*}$at_clk [get_ports rpt_tready]
set_input_delay -min 0 {*}$at_clk [get_ports rpt_tready]

# APB
set at_pclk [at_mean_arrival pclk]
set_input_delay -max 5000 {*}$at_pclk [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay -min 0 {*}$at_pclk [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay -max 5000 {*}$at_pclk [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay -min 0 {*}$at_pclk [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan
# Chains 0 to 37 shift on clk and chain 38 on pclk. The test controller gets 30% of the period each way, so a
# partition's chain ends keep their own 55% and 35% budgets with the top's wiring in between.
set scan_clk_in [get_ports {scan_en scan_in[*]}]
set scan_clk_in [lsearch -all -inline -not -exact $scan_clk_in [get_ports {scan_in[38]}]]
set scan_clk_out [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] [get_ports {scan_out[38]}]]
set_input_delay -max [expr {0.30 * $clk_period}] {*}$at_clk $scan_clk_in
set_input_delay -min 0 {*}$at_clk $scan_clk_in
set_output_delay -max [expr {0.30 * $clk_period}] {*}$at_clk $scan_clk_out
set_output_delay -min 0 {*}$at_clk $scan_clk_out
set_input_delay -max [expr {0.30 * $pclk_period}] {*}$at_pclk [get_ports {scan_in[38]}]
set_input_delay -min 0 {*}$at_pclk [get_ports {scan_in[38]}]
set_output_delay -max [expr {0.30 * $pclk_period}] {*}$at_pclk [get_ports {scan_out[38]}]
set_output_delay -min 0 {*}$at_pclk [get_ports {scan_out[38]}]
# In shift mode scan_en also reaches the APB side's three clock gates, which pclk clocks at the same 10 ns. Those
# paths are timed from pclk with the same 30% of its period. scan_en launched on one clock into the other clock's
# gates is bounded by one shift period, not by the 1 ns bound of the APB handshake below: it changes only between
# shifts.
if {$mode eq "shift"} {
  set_input_delay -max [expr {0.30 * $pclk_period}] {*}$at_pclk -add_delay [get_ports scan_en]
  set_input_delay -min 0 {*}$at_pclk -add_delay [get_ports scan_en]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# Asynchronous resets
# Each reset is asserted without a clock and released through its domain's reset synchronizer, so only the wire to
# the synchronizers and to the ready outputs behind them is bounded, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n preset_n}]
set_false_path -hold -from [get_ports {rst_n preset_n}]

# APB crossings
# Requests and acknowledges pass through two-flop synchronizers, and the address, write data and read data are held
# until the synchronized handshake samples them. Every crossing path is bounded by one core period, which keeps the
# held words settled well before the second synchronizer stage releases them. Hold is not checked across the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
