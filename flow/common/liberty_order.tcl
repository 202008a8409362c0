# Liberty views in a fixed order

# Put each pin's timing groups in a fixed order
# write_timing_model lists a pin's arcs in an order that changes from run to run where the pin has arcs to two
# clocks (the top's scan_en, to clk and pclk), so the same model gave other bytes. Each run of sibling timing groups
# is sorted by related pin, timing type and sense, then by its whole text; every other line keeps its place.
proc group_end {lines first} {
  set depth 0
  for {set i $first} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      return $i
    }
  }
  error "liberty: the group at line [expr {$first + 1}] is not closed"
}
proc timing_key {group} {
  set key {}
  foreach attribute {related_pin timing_type timing_sense} {
    set value ""
    regexp -line "^\\s*$attribute\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" [join $group \n] -> value
    lappend key $value
  }
  return [join [concat $key [list [join $group \n]]] \x01]
}
proc order_timing_groups {lines first last} {
  set out {}
  set run {}
  set i $first
  while {$i <= $last} {
    set line [lindex $lines $i]
    set opens [expr {[regexp -all {\{} $line] > [regexp -all {\}} $line]}]
    if {$opens && [regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} $line]} {
      set end [group_end $lines $i]
      set group [concat [list $line] [order_timing_groups $lines [expr {$i + 1}] [expr {$end - 1}]] \
        [list [lindex $lines $end]]]
      lappend run [list [timing_key $group] $group]
      set i [expr {$end + 1}]
      continue
    }
    foreach entry [lsort -index 0 $run] {
      lappend out {*}[lindex $entry 1]
    }
    set run {}
    if {$opens} {
      set end [group_end $lines $i]
      lappend out $line {*}[order_timing_groups $lines [expr {$i + 1}] [expr {$end - 1}]] [lindex $lines $end]
      set i [expr {$end + 1}]
    } else {
      lappend out $line
      incr i
    }
  }
  foreach entry [lsort -index 0 $run] {
    lappend out {*}[lindex $entry 1]
  }
  return $out
}
proc canonical_liberty {text} {
  set lines [split $text \n]
  set ordered [order_timing_groups $lines 0 [expr {[llength $lines] - 1}]]
  if {[llength $ordered] != [llength $lines] || [lsort $ordered] ne [lsort $lines]} {
    error "liberty: ordering the timing groups changed the lines of the view"
  }
  return [join $ordered \n]
}
