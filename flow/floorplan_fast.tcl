# OUTLINE OF THE 1.X RELEASES
# The grade drops into the SoC floorplan of the 1.x releases, so its outline
# is the one of the 1.1 abstract, not one sized from its own netlist (which
# came out 0.324 um wider, run fast-1). Rows, margins and the core height are
# derived as for 1.x.
source $::env(MVI_ROOT)/flow/floorplan.tcl

set abstract $::env(MVI_ABSTRACT)
set channel [open $abstract]
set text [read $channel]
close $channel
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> die_width die_height]} {
  error "$abstract: no SIZE statement"
}
set computed_height [expr {$core_y1 + $core_y0}]
if {abs($die_height - $computed_height) > 0.001} {
  error "$abstract: die height $die_height um, the rows give $computed_height um"
}
set core_x1 [expr {$die_width - $core_margin}]
set ::env(CORE_AREA) [list $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
puts [format "Outline of the 1.1 abstract: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
