# Shift-mode timing in the flow's reports, for both levels

# Hold the scan muxes and clock gates apart in shift
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which at the top left 5,185
# endpoints behind the gates untimed, and every endpoint of the partition behind its root gate. Sign-off times
# them, so the reports hold the flops' scan enables at 1 and the gates' test enables at 0, through which the clock
# passes with the same delay.
proc hold_scan_apart_in_shift {} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  set gate_enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      lappend scan_enables [shift_timing_pin $inst SE]
    } elseif {[regexp {^ICG} $master]} {
      lappend gate_enables [shift_timing_pin $inst SE]
    }
  }
  if {![llength $scan_enables] || ![llength $gate_enables]} {
    error "report: [llength $scan_enables] scan flops and [llength $gate_enables] clock gates found"
  }
  set_case_analysis 1 $scan_enables
  set_case_analysis 0 $gate_enables
  puts "report: scan enables of [llength $scan_enables] flops at 1, test enables of [llength $gate_enables] gates at 0"
}

proc shift_timing_pin {inst name} {
  set pin [sta::find_pin [$inst getName]/$name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "report: the timer has no pin [$inst getName]/$name"
  }
  return $pin
}
