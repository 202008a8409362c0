# Hand-off abstract check

# Name the level, its abstract and its netlist
# Any miss, and anything that cannot be read, exits with status 1.
set design $::env(ABSTRACT_DESIGN)
set lef_file $::env(ABSTRACT_LEF)
set netlist_file $::env(ABSTRACT_NETLIST)
set failures 0

proc pass {text} {
  puts "PASS $text"
}

proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}

# Rules by level
# Sides name the die edge of each port group, with the lowest y in um where one is given. The keep-out is a
# square in um at the southeast corner, free of obstructions and pins below the named layer.
switch $design {
  cep_group {
    set sides {
      {bc_* west} {clk west} {rst_n west}
      {cfg_* east} {grp_* east}
      {scan_* south}
    }
    set signal_top M6
    set supply_layer M6
    set obstructed {M1 M2 M3 M4 M5 M6}
    set keep_out {}
  }
  yola_cep {
    set sides {
      {pkt_* west} {clk west} {rst_n west}
      {rpt_* east 40} {apb_* east 40} {pclk east} {preset_n east}
      {scan_* south}
    }
    set signal_top M7
    set supply_layer M9
    set obstructed {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    set keep_out {40 M8}
  }
  default {
    error "check: unknown design $design"
  }
}

# Read the abstract back
read_lef $::env(TECH_LEF)
read_lef $lef_file
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  error "check: no macro $design in $lef_file"
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "check: %s from %s, %.3f x %.3f um" $design $lef_file [expr {$width / double($dbu)}] \
  [expr {$height / double($dbu)}]]

# Read the ports of the netlist
set channel [open $netlist_file]
set ports [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> way high low name]} {
    if {$high eq ""} {
      dict set ports $name [string toupper $way]
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" [string toupper $way]
      }
    }
  }
  if {[regexp {^\s*endmodule} $line]} break
}
close $channel
if {![dict size $ports]} {
  error "check: no ports read from $netlist_file"
}

# Check the pins against the netlist's ports
set pins [dict create]
set supplies [dict create]
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supplies [$term getSigType] $term
  } else {
    dict set pins [$term getName] $term
  }
}
set unmatched 0
dict for {name way} $ports {
  if {![dict exists $pins $name]} {
    fail "port $name of the netlist has no pin in the abstract"
    incr unmatched
  } elseif {[[dict get $pins $name] getIoType] ne $way} {
    fail "pin $name is [[dict get $pins $name] getIoType] in the abstract and $way in the netlist"
    incr unmatched
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    fail "pin $name of the abstract is no port of the netlist"
    incr unmatched
  }
}
if {!$unmatched} {
  pass "[dict size $pins] signal pins match the netlist's ports"
}

# Check the pin edges and layers
proc edge_of {box} {
  global width height
  if {[$box xMin] <= 0} { return west }
  if {[$box xMax] >= $width} { return east }
  if {[$box yMin] <= 0} { return south }
  if {[$box yMax] >= $height} { return north }
  return inside
}
set misplaced 0
set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
dict for {name term} $pins {
  set rule ""
  foreach entry $sides {
    if {[string match [lindex $entry 0] $name]} {
      set rule $entry
      break
    }
  }
  if {$rule eq ""} {
    fail "pin $name has no side rule"
    incr misplaced
    continue
  }
  set boxes {}
  foreach pin [$term getMPins] {
    lappend boxes {*}[$pin getGeometry]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    incr misplaced
    continue
  }
  set low [expr {[llength $rule] > 2 ? [lindex $rule 2] * $dbu : 0}]
  foreach box $boxes {
    set edge [edge_of $box]
    if {$edge ne [lindex $rule 1] || [$box yMin] < $low} {
      fail "pin $name is on the $edge edge, expected [lindex $rule 1]"
      incr misplaced
    }
    if {[[$box getTechLayer] getRoutingLevel] > $signal_level} {
      fail "pin $name is on [[$box getTechLayer] getName], above $signal_top"
      incr misplaced
    }
  }
}
if {!$misplaced} {
  pass "[dict size $pins] signal pins on their edges at or below $signal_top"
}

# Check the supply pins
foreach kind {POWER GROUND} {
  if {![dict exists $supplies $kind]} {
    fail "no $kind pin"
    continue
  }
  set term [dict get $supplies $kind]
  set shapes 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] eq $supply_layer} {
        incr shapes
      }
    }
  }
  if {$shapes} {
    pass "[$term getName] ($kind) has $shapes shapes on $supply_layer"
  } else {
    fail "[$term getName] ($kind) has no shape on $supply_layer"
  }
}

# Check the obstructions
set layers [dict create]
foreach box [$master getObstructions] {
  dict lappend layers [[$box getTechLayer] getName] $box
}
set missing {}
foreach name $obstructed {
  if {![dict exists $layers $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "no obstruction on [join $missing {, }]"
} else {
  pass "obstructions on [join $obstructed {, }]"
}

# Check that the keep-out is free below its layer
# Obstructions and pins may touch the square's edges, and layers from the named one up may cross it.
if {[llength $keep_out]} {
  lassign $keep_out side lowest
  set square [list [expr {$width - round($side * $dbu)}] 0 $width [expr {round($side * $dbu)}]]
  lassign $square kx1 ky1 kx2 ky2
  set lowest_number [[$tech findLayer $lowest] getNumber]
  set inside 0
  set crossing {}
  set shapes [list {*}[$master getObstructions]]
  dict for {name term} [dict merge $pins $supplies] {
    foreach pin [$term getMPins] {
      lappend shapes {*}[$pin getGeometry]
    }
  }
  foreach box $shapes {
    if {[$box xMax] <= $kx1 || [$box xMin] >= $kx2 || [$box yMax] <= $ky1 || [$box yMin] >= $ky2} continue
    set layer [$box getTechLayer]
    if {[$layer getNumber] < $lowest_number} {
      fail [format "a shape on %s lies over the keep-out (%.3f %.3f %.3f %.3f um)" \
        [$layer getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      incr inside
    } elseif {[$layer getName] ni $crossing} {
      lappend crossing [$layer getName]
    }
  }
  if {!$inside} {
    pass "the $side x $side um keep-out at the southeast corner holds no obstruction or pin below $lowest\
      ([join [lsort $crossing] {, }] cross it)"
  }
}

if {$failures} {
  puts "check: $failures failures in the abstract of $design"
  exit 1
}
puts "check: the abstract of $design passes"
