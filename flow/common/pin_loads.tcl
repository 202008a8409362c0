# Liberty pin loads

# Set each input pin's capacitance to its extracted net
# write_timing_model writes each port's load at the corner, with the wire only when the parasitics were read
# before it. Setting the pins from the extracted nets makes the view independent of that order. A net with loads
# but no extracted wire stops the view, because its pin would then show the load pins alone. An unread input
# keeps its load of zero.
proc set_pin_loads {liberty corner} {
  set scene [sta::find_scene $corner]
  if {$scene eq "NULL"} {
    error "pin loads: no corner $corner in this session"
  }
  set block [ord::get_db_block]

  # Read the Liberty and its capacitance unit
  set channel [open $liberty]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set units {ff 1e-15 pf 1e-12}
  if {![regexp -nocase {capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)} [join $lines \n] -> scale unit]} {
    error "pin loads: no capacitive_load_unit in fF or pF in $liberty"
  }
  set farads [expr {$scale * [dict get $units [string tolower $unit]]}]

  # List the block's signal inputs
  set inputs [dict create]
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} continue
    dict set inputs [$term getName] 0
  }
  if {![dict size $inputs]} {
    error "pin loads: the block has no signal inputs"
  }

  # Replace the capacitance of each input pin
  set depth 0
  set pin ""
  set direction ""
  set largest 0.0
  set changed ""
  set heaviest 0.0
  set heaviest_pin ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth $depth
      set direction ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> way]} {
      set direction $way
    } elseif {$pin ne "" && $direction eq "input" && [dict exists $inputs $pin] && ![dict get $inputs $pin] \
        && [regexp {^(\s*capacitance\s*:\s*)([-+\d.eE]+)(\s*;.*)$} $line -> head old tail]} {
      set db_net [[$block findBTerm $pin] getNet]
      set net [sta::find_net [$db_net getName]]
      if {$net eq "NULL"} {
        error "pin loads: no timing net for $pin"
      }
      set wire [$net wire_capacitance $scene max]
      if {$wire <= 0.0 && [llength [$db_net getITerms]]} {
        error "pin loads: no extracted wire on the net of $pin"
      }
      set new [format %.4f [expr {($wire + [$net pin_capacitance $scene max]) / $farads}]]
      lset lines $index "$head$new$tail"
      dict set inputs $pin 1
      if {abs($new - $old) > abs($largest)} {
        set largest [expr {$new - $old}]
        set changed " at $pin ($old to $new)"
      }
      if {$heaviest_pin eq "" || $new > $heaviest} {
        set heaviest $new
        set heaviest_pin $pin
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
  }

  # Check that every input was set
  set missing [dict keys [dict filter $inputs value 0]]
  if {[llength $missing]} {
    error "pin loads: [llength $missing] inputs have no capacitance in $liberty, first [lindex $missing 0]"
  }
  set channel [open $liberty w]
  puts $channel [join $lines \n]
  close $channel
  set unit [string map {ff fF pf pF} [string tolower $unit]]
  puts [format "pin loads: %d inputs of %s at %s, largest change %.4f %s%s, largest load %.4f %s at %s" \
    [dict size $inputs] [file tail $liberty] $corner [expr {abs($largest)}] $unit $changed $heaviest $unit $heaviest_pin]
}
