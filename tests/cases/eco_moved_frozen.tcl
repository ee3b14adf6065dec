# Deliberate fault for the 1.1 ECO stage's stop on a moved frozen cell,
# appended to the stage's edits. After each detailed routing round, one
# frozen cell is moved by one site, as a router that shifted a neighbour
# would; the stage must then stop and name the count.
rename detailed_route eco_test_detailed_route
proc detailed_route {args} {
  eco_test_detailed_route {*}$args
  set inst [$::block findInst _100559_]
  lassign $::frozen_location(_100559_) x y
  $inst setLocation [expr {$x + 54}] $y
}
