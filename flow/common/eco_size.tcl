# Sizing on the extracted layout, for both levels
#
# The repair rounds of flow/common/eco_rounds.tcl estimate every net from placement, which on the routed partition
# read the worst endpoints 55.7 ps better than the extraction (median), so a path can end those rounds a few ps
# short on a wire that the estimate underrates. This last pass runs in a session that has read the extraction and
# made no estimate. Repair may then only change a cell's size or threshold voltage: the cell keeps its nets, and
# the nets keep their extracted parasitics, so that repair times them as sign-off does. A new buffer would bring a
# net without parasitics, which repair would take as a wire-load model that the kit lacks (EST-0027), and so it is
# not allowed here.
#
# Every resized cell is legalized with the unchanged cells locked, and its nets and its neighbours' nets are routed
# again and extracted as in a repair round. That holds for a swap between threshold voltages of one cell too,
# whose outline and pins stay the same: ending incremental global routing takes up the wires of every net on a
# swapped cell, and a pass that skipped the routing left two nets of the partition open.

# Size on the extraction
# Options:
#   -margin PS        setup margin of the repair
#   -dont_touch NETS  nets kept out of the repair (STA nets)
#   -report CMD       run with the label after the sizing, ahead of the timing report
#   -violations MODE  error or warn when routing or antenna violations are left
# Returns the SPEF that holds for the sized layout.
proc size_on_extraction {stage spef args} {
  array set option {-margin 5 -dont_touch {} -report {} -violations error}
  foreach {name value} $args {
    if {![info exists option($name)]} {
      error "size_on_extraction: unknown option $name"
    }
    set option($name) $value
  }
  if {[est::have_estimated_parasitics]} {
    error "$stage: parasitics were estimated in this session, so repair would estimate the nets that it times"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_stage_timing ${stage}_before
  set snapshot [eco_snapshot]
  set block [ord::get_db_block]
  set unannotated [annotation_summary]

  # Resize and swap threshold voltages only
  global_route -start_incremental
  if {[llength $option(-dont_touch)]} {
    set_dont_touch $option(-dont_touch)
  }
  repair_timing -setup -setup_margin $option(-margin) -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal
  if {[llength $option(-dont_touch)]} {
    unset_dont_touch $option(-dont_touch)
  }
  if {[annotation_summary] ne $unannotated} {
    error "$stage: sizing changed the parasitic annotation ([annotation_summary] against $unannotated)"
  }

  # List the changes
  set cells [lindex $snapshot 0]
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      error "$stage: sizing added the cell $name"
    }
    set before [lindex [dict get $cells $name] 0]
    if {$before ne [[$inst getMaster] getName]} {
      puts "$stage: $name from $before to [[$inst getMaster] getName]"
      incr resized
    }
  }
  puts "$stage: $resized cells resized"
  report_stage_timing ${stage}_sized
  if {!$resized} {
    global_route -end_incremental
    if {![design_is_routed]} {
      error "$stage: some nets are not routed"
    }
    if {$option(-report) ne ""} {
      {*}$option(-report) $stage
    }
    return $spef
  }

  # Place and route the resized cells as a repair round does
  eco_legalize $snapshot
  lassign [eco_changes $snapshot] changed dirty
  set neighbours [neighbour_nets $changed $dirty]
  puts "$stage: [llength $changed] cells resized or moved, [llength $dirty] nets and [llength $neighbours] of their\
    neighbours' nets routed again"
  set violations [route_round $stage [lsort -unique [concat $dirty $neighbours]]]
  if {$violations} {
    set message "$stage: $violations routing or antenna violations left, listed in\
      $::build_dir/reports/${stage}_drc.rpt"
    if {$option(-violations) eq "error"} {
      error $message
    }
    puts "WARNING $message"
  }
  extract_apart $stage
  if {$option(-report) ne ""} {
    {*}$option(-report) $stage
  }
  return $::build_dir/reports/$stage.spef
}

# The line of report_parasitic_annotation that counts unannotated drivers
proc annotation_summary {} {
  utl::teeStringBegin
  report_parasitic_annotation
  set text [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "size_on_extraction: cannot read report_parasitic_annotation"
  }
  return $count
}
