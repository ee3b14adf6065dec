source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RECOVERY_START_ODB) $::env(RECOVERY_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# RELEASE 2.0 CLOSURE: HOLD CELLS OUT AND IN, AND ROUTING
# The start is the routed 2.0 layout with the Vt swaps of flow/closure_vt.tcl
# applied. The hold cells that flow/recovery_select.py chose come out, as in
# the 1.2 recovery (flow/recovery_layout.tcl), and a hold buffer goes in
# front of each endpoint that flow/closure_hold.py lists, as many as it
# asks. Only the new buffers are placed; every other cell keeps its place,
# which flow/recovery_frozen.py checks. The changed nets are routed again,
# and fill goes back into the holes.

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
global_route -congestion_report_file $::env(REPORTS_DIR)/closure_congestion.rpt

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
    error "CLOSURE: no instance $name in the database"
  }
  set master [$inst getMaster]
  set a [$inst findITerm A]
  set y [$inst findITerm Y]
  if {$a eq "NULL" || $y eq "NULL" || [$a getNet] eq "NULL" || [$y getNet] eq "NULL"} {
    error "CLOSURE: $name ([$master getName]) is not a connected buffer"
  }
  set in_net [$a getNet]
  set out_net [$y getNet]
  # An output port keeps its net, so such a cell stays.
  if {[llength [$out_net getBTerms]]} {
    puts "CLOSURE: $name drives port net [$out_net getName] and stays"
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
puts "CLOSURE: [llength $removed] hold cells removed, $skipped kept on port nets"
set removed_file [open $::env(REPORTS_DIR)/closure_removed.txt w]
puts $removed_file [join $removed "\n"]
close $removed_file
# HOLD BUFFERS
# Each goes in front of its endpoint pin, next to it, and is legalized with
# every other cell held.
set fix [open $::env(CLOSURE_HOLD_FIX)]
gets $fix header
if {$header ne "endpoint\tbuffers\tshort_ps\tworst"} {
  error "CLOSURE: $::env(CLOSURE_HOLD_FIX) starts with '$header', not the hold fix table's header"
}
set hold_cell $::env(CLOSURE_HOLD_CELL)
set added {}
while {[gets $fix line] >= 0} {
  lassign [split $line "\t"] endpoint count
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    error "CLOSURE: hold fix endpoint $endpoint is not in the design"
  }
  for {set i 0} {$i < $count} {incr i} {
    set inst [insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name hold_close_ -net_name hold_close_net_]
    set name [get_full_name $inst]
    lappend added $name
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL"} {
      error "CLOSURE: inserted buffer $name not found in the database"
    }
    dict set touched [[[$db_inst findITerm A] getNet] getName] 1
    dict set touched [[[$db_inst findITerm Y] getNet] getName] 1
  }
}
close $fix
# SRAM CLOCK BUFFERS
# Each listed SRAM's own clock buffer takes the listed master, to bring its
# clock pin back into the offset window where the routing stage's SRAM clock
# ECO had no step left. It is legalized with the hold buffers, and its nets
# are routed again.
set trim [open $::env(CLOSURE_CLOCK_TRIM)]
gets $trim header
if {$header ne "sram\tmaster"} {
  error "CLOSURE: $::env(CLOSURE_CLOCK_TRIM) starts with '$header', not the clock trim table's header"
}
set trimmed {}
while {[gets $trim line] >= 0} {
  lassign [split $line "\t"] sram master
  set macro [$block findInst $sram]
  if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
    error "CLOSURE: clock trim names $sram, which is not an SRAM of the design"
  }
  set net [[$macro findITerm clk] getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [llength [$net getITerms]] != 2} {
    error "CLOSURE: $sram has no clock buffer of its own"
  }
  set new_master [$db findMaster $master]
  if {$new_master eq "NULL"} {
    error "CLOSURE: no master $master"
  }
  set from [[$buffer getMaster] getName]
  $buffer setDoNotTouch 0
  $buffer swapMaster $new_master
  $buffer setDoNotTouch 1
  $buffer setPlacementStatus PLACED
  lappend trimmed [list [$buffer getName] $from $master]
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  puts "CLOSURE: $sram clock buffer [$buffer getName] from $from to $master"
}
close $trim
set trim_file [open $::env(REPORTS_DIR)/closure_clock_trim.tsv w]
puts $trim_file "cell\tfrom\tto"
foreach item $trimmed {
  puts $trim_file [join $item "\t"]
}
close $trim_file

detailed_placement
foreach name $added {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ni {PLACED FIRM}} {
    error "CLOSURE: hold buffer $name is not placed"
  }
}
puts "CLOSURE: [llength $added] hold buffers added"
set added_file [open $::env(REPORTS_DIR)/closure_added.txt w]
puts $added_file [join $added "\n"]
close $added_file

global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/closure_congestion_patch.rpt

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
puts "CLOSURE: wires of $rerouted merged nets taken out for rerouting"

set route_report $::env(REPORTS_DIR)/closure_route_drc.rpt
set route_args [list -output_drc $route_report -output_maze $::env(RESULTS_DIR)/closure_maze.log \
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
  puts "CLOSURE route repair round $round: rerouting [llength $nets] nets"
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
