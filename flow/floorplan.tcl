# OUTLINE
# The height is set by the columns of four quarter banks (187.2 um) and the
# field banks (166.6 um). The width follows from the synthesized netlist at
# the starting utilization, taps included.
set utilization 0.52
set core_height 200.0
set core_margin 2.16
set macro_groups 8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set rows [expr {round($core_height / $row_height)}]
set core_height [expr {$rows * $row_height}]

# The macro columns stand in eight groups of back-to-back columns, which cut
# each row into nine pieces, each with an end cap at either end.
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set taps_area [expr {$rows * 2 * ($macro_groups + 1) * $tap_area}]
set core_width [expr {($cell_area + $macro_area + $taps_area) / $utilization / $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

set core_x0 $core_margin
set core_y0 [expr {round($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set ::env(CORE_AREA) [list $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA) [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_y0}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area $taps_area]
puts [format "Outline: core %.3f x %.3f um at %.0f%% utilization" $core_width $core_height [expr {100 * $utilization}]]
