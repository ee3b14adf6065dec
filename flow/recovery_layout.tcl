source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RECOVERY_START_ODB) $::env(RECOVERY_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# POWER RECOVERY: HOLD CELL REMOVAL AND ROUTING
# The start is eco-1's routed database with the Vt swaps of
# flow/recovery_vt.tcl applied. The hold cells that flow/recovery_select.py
# chose come out: the loads of each cell's output net go onto its input net,
# and the cell and its output net are deleted. Nothing is placed, sized or
# repaired; only the merged nets are routed again, and fill goes back into
# the holes. Every other cell keeps its place: flow/recovery_frozen.py
# compares the final DEF with eco-1's and stops the stage if one moved.

# Fill comes out before the edits and goes back after routing.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}

# The incremental router needs the routes of every net. The wires stay in
# the database, and detailed routing keeps them where nothing changed.
source $::env(PLATFORM_DIR)/fastroute.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/recovery_congestion.rpt

set names {}
set in [open $::env(RECOVERY_REMOVE)]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line ne ""} {
    lappend names $line
  }
}
close $in

global_route -start_incremental
set touched {}
set removed {}
set skipped 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "RECOVERY: no instance $name in the database"
  }
  set master [$inst getMaster]
  set a [$inst findITerm A]
  set y [$inst findITerm Y]
  if {$a eq "NULL" || $y eq "NULL" || [$a getNet] eq "NULL" || [$y getNet] eq "NULL"} {
    error "RECOVERY: $name ([$master getName]) is not a connected buffer"
  }
  set in_net [$a getNet]
  set out_net [$y getNet]
  # An output port keeps its net, so such a cell stays.
  if {[llength [$out_net getBTerms]]} {
    puts "RECOVERY: $name drives port net [$out_net getName] and stays"
    incr skipped
    continue
  }
  # The ECO left its frozen cells and nets marked dont_touch; the marks are
  # lifted for the edit and set again on what stays.
  set in_mark [$in_net isDoNotTouch]
  $in_net setDoNotTouch 0
  $out_net setDoNotTouch 0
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
  $in_net setDoNotTouch $in_mark
  lappend removed "$name [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  dict set touched [$in_net getName] 1
}
puts "RECOVERY: [llength $removed] hold cells removed, $skipped kept on port nets"
set removed_file [open $::env(REPORTS_DIR)/recovery_removed.txt w]
puts $removed_file [join $removed "\n"]
close $removed_file
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/recovery_congestion_patch.rpt

# DETAILED ROUTING
# Each merged net is routed again in full.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "RECOVERY: wires of $rerouted merged nets taken out for rerouting"

set route_report $::env(REPORTS_DIR)/recovery_route_drc.rpt
set route_args [list -output_drc $route_report -output_maze $::env(RESULTS_DIR)/recovery_maze.log \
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
  puts "RECOVERY route repair round $round: rerouting [llength $nets] nets"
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
