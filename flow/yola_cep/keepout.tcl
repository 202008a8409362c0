# yola_cep keep-out check

# Check that no cell, wire or via below M8 lies over the keep-out
# A via counts by its lower layer, and a shape that only touches the keep-out's edge is allowed.
proc overlaps {box area} {
  expr {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]}
}

proc check_keepout_layout {stage} {
  set block [ord::get_db_block]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "$stage: expected the keep-out as the only placement blockage, found [llength $blockages]"
  }
  set keepout [[lindex $blockages 0] getBBox]
  set top_level [[[[ord::get_db] getTech] findLayer M8] getRoutingLevel]
  set found 0
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout]} {
      puts "$stage: [$inst getName] lies over the keep-out"
      incr found
    }
  }
  set shapes 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        incr shapes
        if {[$layer getRoutingLevel] >= $top_level} continue
        if {[overlaps $shape $keepout]} {
          puts "$stage: [$net getName] has a shape on [$layer getName] over the keep-out"
          incr found
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia] || [$layer getRoutingLevel] >= $top_level} continue
        incr shapes
        if {[overlaps $box $keepout]} {
          puts "$stage: [$net getName] has a strap on [$layer getName] over the keep-out"
          incr found
        }
      }
    }
  }
  if {!$shapes} {
    error "$stage: no wire shapes found"
  }
  if {$found} {
    error "$stage: $found cells and shapes below M8 over the keep-out"
  }
  puts "$stage: no cell and none of $shapes shapes below M8 over the keep-out"
}
