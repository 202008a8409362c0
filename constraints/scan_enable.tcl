# Shift-mode scan enable

# Hold scan_en at 1 at its loads, except at the clock gates
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so a constant on the port would
# leave every register behind a gate untimed in shift mode. The constant is put on every other load instead,
# through buffers and inverters, and the paths into the gates' test enables are timed like any input path.
proc hold_scan_enable_in_shift {caller} {
  set gates {}
  set held 0
  set pending [list [list [sta::find_pin scan_en] 1]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry driver value
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_leaf] || ![$pin is_load] || [dict exists $seen [get_full_name $pin]]} continue
      dict set seen [get_full_name $pin] 1
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] $value]
      } elseif {[regexp {^INV} $master]} {
        lappend pending [list [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] [expr {!$value}]]
      } elseif {[regexp {^ICG} $master]} {
        lappend gates $pin
      } else {
        set_case_analysis $value $pin
        incr held
      }
    }
    $iterator finish
  }

  # A netlist before scan insertion has no scan muxes, so only the gates are found there.
  if {![llength $gates]} {
    error "$caller: scan_en reaches no clock gate and $held other pins"
  }
  puts "$caller: scan_en held at $held pins, [llength $gates] clock gates' test enables left free"
}
