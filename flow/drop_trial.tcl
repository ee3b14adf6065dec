# CANDIDATE PLACES
# A copy of the layout with each listed cell at a new x in its own row, for
# the drop analysis only: no legalization and no routing.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach {name x} $::env(TRIAL_MOVES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 46 "No instance $name in the layout."
  }
  set y [lindex [$inst getLocation] 1]
  $inst setLocation [expr {round($x * $dbu)}] $y
  puts [format "TRIAL %s at x %.3f um" $name $x]
}

write_db $::env(TRIAL_DB)
