# Shift-mode scan enable, for the flow's reports and the flat timing check

# Hold scan_en at 1 at its loads, except at the clock gates
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the SDC's constant on the
# port would leave every gated register of shift mode untimed. The constant is put on every other load instead,
# through buffers and inverters, and the paths into the gates' test enables are false paths: shift mode holds
# scan_en at 1, so those pins never change.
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
  if {![llength $gates] || !$held} {
    error "$caller: scan_en reaches [llength $gates] clock gates and $held other pins"
  }
  set_false_path -to $gates
  puts "$caller: scan_en held at $held pins, [llength $gates] clock gates' test enables left free"
}
