# Deliberate fault for the 1.1 ECO stage's stop on a moved frozen cell,
# appended to the stage's edits. After each detailed routing round, one
# frozen cell is moved by one site, as a router that shifted a neighbour
# would. The stage holds frozen cells FIRM, so the fault lifts that status for
# the move and sets it again. The stage must then stop before it writes its
# database.
rename detailed_route eco_test_detailed_route
proc detailed_route {args} {
  eco_test_detailed_route {*}$args
  set inst [$::block findInst _100559_]
  lassign $::frozen_location(_100559_) x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 54}] $y
  $inst setPlacementStatus FIRM
  puts "ECO test: _100559_ moved from $x $y to [$inst getLocation]"
}
