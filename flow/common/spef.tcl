# Parasitics without the run's date

# Write the parasitics dated at time 0
# write_spef dates its header with the time of the run, so the same parasitics would give other bytes in every
# run. The date line is rewritten to 00:00:00 on January 1, 1970, in the format write_spef uses.
proc write_undated_spef {spef} {
  write_spef $spef.dated
  set source [open $spef.dated]
  set target [open $spef w]
  fconfigure $source -translation binary
  fconfigure $target -translation binary

  # Replace the date in the header and copy the rest as it is
  set date [clock format 0 -gmt 1 -format {%H:%M:%S %A %B %d, %Y}]
  set found 0
  while {[gets $source line] >= 0 && [string match {\**} $line]} {
    if {[string match {\*DATE *} $line]} {
      puts -nonewline $target "*DATE \"$date\"\n"
      set found 1
      break
    }
    puts -nonewline $target "$line\n"
  }
  if {$found} {
    fcopy $source $target
  }
  close $source
  close $target
  if {!$found} {
    error "spef: no *DATE line in the header of $spef.dated"
  }
  file delete $spef.dated
}
