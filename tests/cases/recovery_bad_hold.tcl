# Deliberate fault for the recovery's slack stop: every hold cell that the
# selection keeps is taken out of a copy of the start database as the
# recovery would take it out (its loads onto its input net), without routing.
# The stop, timed with the start's SPEF, must then find endpoints under their
# margin.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set removed {}
set in [open $::env(REMOVED_LIST)]
while {[gets $in line] >= 0} {
  dict set removed [string trim $line] 1
}
close $in
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || [dict exists $removed $name]} {
    continue
  }
  set a [$inst findITerm A]
  set y [$inst findITerm Y]
  set in_net [$a getNet]
  set out_net [$y getNet]
  if {[llength [$out_net getBTerms]]} {
    continue
  }
  foreach net [list $in_net $out_net] {
    $net setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  foreach iterm [$out_net getITerms] {
    if {$iterm eq $y} {
      continue
    }
    set load [$iterm getInst]
    set mark [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $in_net
    $load setDoNotTouch $mark
  }
  $a disconnect
  $y disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr count
}
puts "removed $count kept hold cells"
write_db $::env(FAULTY_DB)
