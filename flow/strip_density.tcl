# PARTIAL BLOCKAGES
# One over each strip between the field banks and the core edge, across the
# field columns.
set max_density 50.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set x0 ""
set x1 ""
set y0 ""
set y1 ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_field_store.* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
  set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
  set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
  set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
}
if {$x0 eq ""} {
  utl::error FLW 70 "No field bank macros found."
}

foreach {bottom top} [list [$core yMin] $y0 $y1 [$core yMax]] {
  set blockage [odb::dbBlockage_create $block $x0 $bottom $x1 $top]
  $blockage setMaxDensity $max_density
  puts [format "Partial blockage %.0f%% %.3f %.3f %.3f %.3f" $max_density \
    [expr {double($x0) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($top) / $dbu}]]
}
