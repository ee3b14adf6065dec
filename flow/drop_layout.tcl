source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DROP_START_ODB) $::env(DROP_START_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RELEASE 2.1: CELLS MOVED TOWARD THE RAIL STACKS
# Each listed cell moves along its row toward the nearest M2 to M5 via
# stacks of VDD and VSS. A cell at a row end beside a
# macro column can lie up to 4.9 um from the nearest stack, because the M5
# strap that would serve it falls into the gap between the macro and the
# rows. Every other cell keeps its place, and only the moved cells' nets are
# routed again.

# Fill comes out before the edits and goes back after routing.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}

# The incremental router needs the routes of every net.
source $::env(PLATFORM_DIR)/fastroute.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/drop_congestion.rpt

# RAIL STACKS
# The x centres of a supply's M2 to M3 vias on the rail at height y.
proc stack_columns {net_name y} {
  global block
  set columns {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2" || [[$via getTopLayer] getName] ne "M3"} {
        continue
      }
      if {[$box yMin] <= $y && [$box yMax] >= $y} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $columns]
}

proc nearest {values target} {
  set best ""
  foreach value $values {
    if {$best eq "" || abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# The rail of a supply lies on the cell's top or bottom edge: the edge that
# one of its M2 rails runs along.
proc rail_edge {net_name box} {
  global block
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M2"} {
        continue
      }
      if {[$wire xMin] > [$box xMin] || [$wire xMax] < [$box xMax]} {
        continue
      }
      foreach y [list [$box yMin] [$box yMax]] {
        if {[$wire yMin] <= $y && [$wire yMax] >= $y} {
          return $y
        }
      }
    }
  }
  error "DROP: no $net_name rail along [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
}

set moves {}
set touched {}
global_route -start_incremental
foreach name $::env(DROP_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "DROP: no instance $name in the database"
  }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set row ""
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "DROP: $name lies in no row"
  }
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]

  # The VDD stack nearest to the cell that leaves it inside its row, and the
  # VSS stack nearest to that one. The cell moves toward them by whole sites
  # until its centre lies within DROP_STACK_DISTANCE of the VDD stack, and no
  # further, because each micron of the move also lengthens its input and
  # output wires.
  set vdd_y [rail_edge VDD $box]
  set vss_y [rail_edge VSS $box]
  set reachable {}
  foreach x [stack_columns VDD $vdd_y] {
    if {$x - $width / 2 >= [$row_box xMin] && $x + $width / 2 <= [$row_box xMax]} {
      lappend reachable $x
    }
  }
  set vdd_x [nearest $reachable $centre]
  if {$vdd_x eq ""} {
    error "DROP: no VDD stack on the rail of $name"
  }
  set vss_x [nearest [stack_columns VSS $vss_y] $vdd_x]
  if {$vss_x eq "" || abs($vss_x - $vdd_x) > $width} {
    error "DROP: no VSS stack within the width of $name from the VDD stack at [expr {$vdd_x / double($dbu)}] um"
  }
  set distance [expr {round($::env(DROP_STACK_DISTANCE) * $dbu)}]
  if {abs($vdd_x - $centre) <= $distance} {
    error "DROP: $name lies within $::env(DROP_STACK_DISTANCE) um of the VDD stack already"
  }
  set side [expr {$vdd_x > $centre ? 1 : -1}]
  set sites [expr {($vdd_x - $side * $distance - $width / 2 - [$row_box xMin]) / double($site)}]
  set sites [expr {$side > 0 ? int(ceil($sites)) : int(floor($sites))}]
  set target [expr {[$row_box xMin] + $sites * $site}]

  # The new place must be free of other cells, fill aside.
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$other_box xMax] > $target && [$other_box xMin] < $target + $width} {
      error "DROP: [$other getName] occupies the new place of $name"
    }
  }

  set from [list [$box xMin] [$box yMin]]
  $inst setPlacementStatus PLACED
  $inst setLocation $target [$box yMin]
  lappend moves [list $name [[$inst getMaster] getName] {*}$from $target [$box yMin] $vdd_x $vss_x]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  set new_centre [expr {$target + $width / 2}]
  puts [format "DROP: %s moved from x %.3f to %.3f um, its centre %.3f um from the VDD stack at %.3f and %.3f um from the VSS stack at %.3f" \
    $name [expr {[lindex $from 0] / double($dbu)}] [expr {$target / double($dbu)}] \
    [expr {abs($vdd_x - $new_centre) / double($dbu)}] [expr {$vdd_x / double($dbu)}] \
    [expr {abs($vss_x - $new_centre) / double($dbu)}] [expr {$vss_x / double($dbu)}]]
}

# Legalization sees every other cell held, so a moved cell that stands on
# free sites keeps its new place.
detailed_placement
foreach move $moves {
  lassign $move name - - - x y
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "DROP: legalization moved $name to ([$box xMin] [$box yMin]), not ($x $y)"
  }
}
set moves_file [open $::env(REPORTS_DIR)/drop_moves.tsv w]
puts $moves_file "cell\tmaster\tfrom_x\tfrom_y\tto_x\tto_y\tvdd_stack_x\tvss_stack_x"
foreach move $moves {
  puts $moves_file [join $move "\t"]
}
close $moves_file

global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/drop_congestion_patch.rpt

# DETAILED ROUTING
# The incremental global route takes off the parts of the moved cells' wires
# that no longer reach their pins, and detailed routing goes on from the
# rest. A net whose wire it left whole is routed again in full.
set rerouted {}
set whole 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr whole
  }
  lappend rerouted $name
}
puts "DROP: [llength $rerouted] nets routed again, $whole of them in full: [join $rerouted { }]"
set nets_file [open $::env(REPORTS_DIR)/drop_nets.txt w]
puts $nets_file [join $rerouted "\n"]
close $nets_file

set route_report $::env(REPORTS_DIR)/drop_route_drc.rpt
set route_args [list -output_drc $route_report -output_maze $::env(RESULTS_DIR)/drop_maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Nets in router violations are routed again, three rounds at most.
proc violating_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $in
  return [dict keys $nets]
}

for {set round 1} {$round <= 3} {incr round} {
  set nets {}
  foreach name [violating_nets $route_report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    break
  }
  puts "DROP route repair round $round: rerouting [llength $nets] nets"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# FILL AND OUTPUT
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
