# Hold cells by path

# Usage: HOLD_DB=final.odb openroad -exit -no_splash scripts/report_hold_cells.tcl
# Each chain of hold cells is counted once, by what drives its first cell and which pins its last cells feed,
# looking through plain buffers on either side.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Follow a net forward to the pins it ends on
proc sink_pins {net depth} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$depth < 20 && ([string match hold* [$inst getName]] || [string match BUF* $master])} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pins {*}[sink_pins [$output getNet] [expr {$depth + 1}]]
        continue
      }
    }
    lappend pins [[$iterm getMTerm] getName]
  }
  if {[llength [$net getBTerms]]} {
    lappend pins port
  }
  return $pins
}

# Follow a net back to its source
proc source_of {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$depth < 20 && ([string match hold* [$inst getName]] || [string match BUF* $master])} {
      return [source_of [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    }
    if {[[$inst getMaster] isBlock]} {
      return "$master/[[$iterm getMTerm] getName]"
    }
    return "[regsub {x[0-9p]+(f)?_ASAP7.*} $master {}]/[[$iterm getMTerm] getName]"
  }
  if {[llength [$net getBTerms]]} {
    return "port [regsub {\[\d+\]$} [[lindex [$net getBTerms] 0] getName] {}]"
  }
  return "no driver"
}

# Count the cells and the chains
set cells 0
set delay_cells 0
set chains [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr cells
  if {[string match HB* [[$inst getMaster] getName]]} {
    incr delay_cells
  }
  set input [[$inst findITerm A] getNet]
  set first 1
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
      set first 0
    }
  }
  if {!$first} continue
  set ends [join [lsort -unique [sink_pins [[$inst findITerm Y] getNet] 0]] ,]
  dict incr chains "[source_of $input 0] -> $ends"
}
puts "hold cells: $cells in [tcl::mathop::+ 0 {*}[dict values $chains]] chains, $delay_cells of them delay cells"
foreach {path count} [lsort -stride 2 -index 1 -integer -decreasing $chains] {
  puts [format "hold cells: %6d chains %s" $count $path]
}
