# Extraction in a session of its own

# Extract the layout in a separate session and read its parasitics at both corners
# Extraction in the session that later routes the changed nets left the router, which keeps the other wires,
# with over 500,000 violations after its first pass on either level. The same change in a session that only
# read the parasitics from a file ended that pass with 155. The database is therefore written, extracted by a
# second OpenROAD, and only its SPEF is read here.
proc extract_apart {label} {
  set database $::build_dir/reports/$label.odb
  set spef $::build_dir/reports/$label.spef
  write_db $database
  set script $::build_dir/reports/$label.extract.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "define_process_corner -ext_model_index 0 routed"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec [info nameofexecutable] -exit -no_splash -threads $::env(NUM_CORES) $script >& $::build_dir/reports/$label.extract.log
  file delete $database
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "extract: $spef read at both corners"
}
