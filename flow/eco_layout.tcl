source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Fill comes out before the edits and goes back after routing. Every frozen
# cell is held as FIRM (FIXED in DEF) until the end, and its place is kept.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
    set frozen_location([$inst getName]) [$inst getLocation]
  }
}

# Timing repair shifts cells beside a gate that it upsizes, FIRM ones too, by
# a site or two. Those go back, and legalization moves the new gates instead.
proc eco_restore_frozen {} {
  set count 0
  foreach name $::held {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set location $::frozen_location($name)
    if {[$inst getLocation] ne $location} {
      $inst setLocation {*}$location
      incr count
    }
  }
  return $count
}

# GLOBAL ROUTES OF THE FROZEN LAYOUT
# The incremental router needs the routes of every net. The frozen wires stay
# in the database, and detailed routing keeps them where nothing changed.
source $::env(PLATFORM_DIR)/fastroute.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
foreach inst [$block getInsts] {
  set frozen([$inst getName]) 1
}

# FUNCTIONAL PATCH
# The edits come from flow/eco_cones.py. New gates are named eco_N and their
# output nets eco_net_N_PIN. Synthesis names registers with escaped brackets
# in the database, so a name is tried both ways.
set eco_new {}
set eco_touched {}
set eco_released {}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the database"
  }
  return $inst
}

proc eco_net {kind args} {
  switch $kind {
    new {
      set name [lindex $args 0]
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    pin {
      lassign $args owner pin
      set iterm [[eco_find_inst $owner] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: $owner/$pin has no net in the database"
      }
      set net [$iterm getNet]
      lappend ::eco_touched $net
      return $net
    }
    port {
      set bterm [$::block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "ECO: no port [lindex $args 0]"
      }
      set net [$bterm getNet]
      lappend ::eco_touched $net
      return $net
    }
  }
  error "ECO: unknown source kind $kind"
}

proc eco_gate {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  lappend ::eco_new [odb::dbInst_create $::block $master $name]
}

proc eco_connect {inst_name pin kind args} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  $iterm connect [eco_net $kind {*}$args]
}

proc eco_endpoint {owner pin kind args} {
  set iterm [[eco_find_inst $owner] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $kind {*}$args]
  if {$old ne "NULL"} {
    lappend ::eco_released [$old getName]
  }
}

global_route -start_incremental
source $::env(ECO_EDITS)
puts "ECO: [llength $eco_new] gates added"

# DEAD LOGIC
# The old cones, with their hold buffers, lose their loads. A net without
# loads goes, and so does its driver unless that is a register or a macro;
# the driver's inputs are then looked at in turn.
set eco_removed {}
set work $eco_released
while {[llength $work]} {
  set name [lindex $work 0]
  set work [lrange $work 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [[$iterm getNet] getName]
      }
    }
    lappend eco_removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "ECO: [llength $eco_removed] dead cells removed"
set removed_file [open $::env(REPORTS_DIR)/eco_removed.txt w]
puts $removed_file [join $eco_removed "\n"]
close $removed_file

# PLACEMENT OF THE NEW GATES
# Each gate starts at the mean of the cells that it connects to and that are
# placed already; the edits list a gate after those that drive it.
proc eco_start_location {inst} {
  set count 0
  set x 0
  set y 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        set box [$peer getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "ECO: [$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

foreach inst $eco_new {
  eco_start_location $inst
}
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_patch.rpt

# TIMING REPAIR OF THE NEW LOGIC
# Every frozen cell and net is untouchable, so repair can only size the new
# gates and buffer their nets. The margins are the flow's.
estimate_parasitics -global_routing
foreach inst [$block getInsts] {
  if {[info exists frozen([$inst getName])]} {
    set_dont_touch [sta::db_to_sta_inst $inst]
  }
}
foreach net [$block getNets] {
  if {![string match eco_net_* [$net getName]] && ![$net isSpecial]} {
    set_dont_touch [sta::db_to_sta_net $net]
  }
}
set endpoints {}
foreach line [split [string trim [exec grep {^eco_endpoint} $::env(ECO_EDITS)]] "\n"] {
  set owner [string trim [lindex $line 1] "{}"]
  lappend endpoints "[[eco_find_inst $owner] getName]/[lindex $line 2]"
}

# Pin slacks are the worst over both corners.
proc eco_report {title} {
  foreach {kind property} {setup slack_max hold slack_min} {
    set worst ""
    foreach pin $::endpoints {
      set slack [get_property [get_pins $pin] $property]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "ECO %s: worst %s slack at the patched register inputs %.1f ps" $title $kind $worst]
  }
}
eco_report "global route"

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set repair_new {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists frozen($name)] && ![string match eco_* $name]} {
    lappend repair_new $inst
  }
}
puts "ECO: repair added [llength $repair_new] cells"
puts "ECO: [eco_restore_frozen] frozen cells put back after repair"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt
estimate_parasitics -global_routing
eco_report "after repair"

# DETAILED ROUTING
# Nets that gained or lost pins are routed again in full.
set rerouted 0
foreach net $eco_touched {
  if {![catch {$net getWire} wire] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
foreach name $eco_released {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: wires of $rerouted frozen nets taken out for rerouting"

set route_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $route_report -output_maze $::env(RESULTS_DIR)/eco_maze.log \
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
  puts "ECO route repair round $round: rerouting [llength $nets] nets"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

set moved [eco_restore_frozen]
if {$moved} {
  error "ECO: $moved frozen cells moved in routing"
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
