# Shift-mode clocks of one level

# Read the database and the slow corner's cells
read_db $::env(SHIFT_DB)
foreach library $::env(SHIFT_LIBS) {
  read_liberty $library
}

# Read a view for each macro that has none yet
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![$master isBlock] || [sta::find_liberty_cell $name] ne "NULL"} continue
    set view $::env(SHIFT_MACRO_DIR)/$name.lib
    if {![file isfile $view]} {
      error "shift_clocks: no Liberty for macro $name"
    }
    read_liberty $view
  }
}

# Apply the level's constraints in shift mode
set ::SIGNOFF_MODE shift
read_sdc $::env(SHIFT_SDC)

# Count the scan flops and list every endpoint left without a clock
set out [open $::env(SHIFT_OUT) w]
set flops 0
foreach cell [get_cells *] {
  if {[string match SDFH* [get_property $cell ref_name]]} {
    incr flops
  }
}
puts $out "flops $flops"
utl::teeStringBegin
check_setup -verbose -no_clock -unconstrained_endpoints
set text [string trim [utl::teeStringEnd]]
foreach line [split $text \n] {
  if {[string trim $line] ne ""} {
    puts $out "setup [string trim $line]"
  }
}
puts $out done
close $out
