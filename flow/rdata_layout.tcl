source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RDATA_START_ODB) $::env(RDATA_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# RELEASE 2.2: THE READ ENABLE OF reg_rdata TAKES THE RESET
# In the 2.1 layout the 32 reg_rdata flip-flops load read_value where the
# read enable, the inverse of RDATA_ENABLE_DRIVER's output, is high. That
# enable comes from registers only (reg_write aside), so it still carries a
# request sampled before a configuration reset in the first cycle in which the
# reset holds. A new OR gate puts the register file's reset into the inverted
# enable at its driver: every load of the old net, buffers and inverters
# included, hangs on the gate, so reg_rdata loads only where the patched RTL
# loads it (~rst & access & ~reg_write). Every other cell keeps its place, and
# only the nets whose pins change are routed again.

proc fail_eco {message} {
  error "RDATA: $message"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The flip-flops and input pins that a net reaches through buffers and
# inverters.
proc reached_loads {net} {
  set loads {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Fill comes out before the edit and goes back after routing.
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
global_route -congestion_report_file $::env(REPORTS_DIR)/rdata_congestion.rpt

# THE ENABLE
# The driver is an OR of reg_write and two flip-flop outputs of the
# register file, each through inverters or buffers, and its output reaches,
# through buffers and inverters, a pin of the gate that drives every
# reg_rdata flip-flop's data input, directly or through an inverter or
# buffer.
set driver [$block findInst $::env(RDATA_ENABLE_DRIVER)]
if {$driver eq "NULL"} {
  fail_eco "no instance $::env(RDATA_ENABLE_DRIVER) in the database"
}
if {![regexp {^OR3x} [[$driver getMaster] getName]]} {
  fail_eco "$::env(RDATA_ENABLE_DRIVER) is a [[$driver getMaster] getName], not an OR3"
}
set inputs {}
set output ""
foreach iterm [$driver getITerms] {
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$iterm isOutputSignal]} {
    set output $iterm
  } else {
    lappend inputs [$iterm getNet]
  }
}
set enable_n [$output getNet]
set from_regs 0
set from_write 0
foreach net $inputs {
  set source [driver_of $net]
  while {$source ne "" && [regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
    set net [[[$source getInst] findITerm A] getNet]
    set source [driver_of $net]
  }
  if {$source eq "" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] reg_write] >= 0} {
    incr from_write
  } elseif {$source ne "" && [string match {u_regs.*} [[$source getInst] getName]]} {
    incr from_regs
  }
}
if {$from_write != 1 || $from_regs != 2} {
  fail_eco "$::env(RDATA_ENABLE_DRIVER) takes reg_write $from_write times and $from_regs register file flip-flops, not once and two"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.reg_rdata\\?\[[0-9]+\\?\]} [$inst getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 32} {
  fail_eco "[llength $flops] reg_rdata flip-flops in the database, not 32"
}
set gates {}
foreach iterm [reached_loads $enable_n] {
  dict set gates [[$iterm getInst] getName] 1
}
foreach flop $flops {
  set d [$flop findITerm D]
  set source [driver_of [$d getNet]]
  while {$source ne "" && [regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
    set source [driver_of [[[$source getInst] findITerm A] getNet]]
  }
  if {$source eq "" || ![dict exists $gates [[$source getInst] getName]]} {
    fail_eco "the data input of [$flop getName] is not driven by a gate that $::env(RDATA_ENABLE_DRIVER) reaches"
  }
}

# THE RESET
# The register file's reset, active high: the inverter of the configuration
# reset synchronizer's output, or a buffer behind it. The branch with a pin
# nearest to the driver takes the new load.
set stage2 [$block findInst {u_reset_cfg.stage2$_DFF_P_}]
if {$stage2 eq "NULL"} {
  fail_eco "no configuration reset synchronizer u_reset_cfg.stage2"
}
set reset_n [[$stage2 findITerm QN] getNet]
set candidates {}
foreach iterm [$reset_n getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [regexp {^INV} [[$inst getMaster] getName]]} {
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} {
        lappend candidates [$out getNet]
      }
    }
  }
}
set queue $candidates
while {[llength $queue] > 0} {
  set queue [lassign $queue current]
  foreach iterm [$current getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend candidates [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
}
if {[llength $candidates] == 0} {
  fail_eco "no inverter of the configuration reset synchronizer's output"
}
lassign [$output getAvgXY] - driver_x driver_y
set reset ""
set best ""
foreach net $candidates {
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      continue
    }
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set reset $net
    }
  }
}
puts [format "RDATA: enable driver %s (%s) on net %s with %d pins; reset branch %s, its nearest pin %.2f um away" \
  [$driver getName] [[$driver getMaster] getName] [$enable_n getName] [llength [$enable_n getITerms]] \
  [$reset getName] [expr {$best / double($dbu)}]]

# THE EDIT
set master [$db findMaster $::env(RDATA_GATE_MASTER)]
if {$master eq "NULL"} {
  fail_eco "no master $::env(RDATA_GATE_MASTER)"
}
set gate [odb::dbInst_create $block $master $::env(RDATA_GATE_NAME)]
set raw [odb::dbNet_create $block $::env(RDATA_RAW_NET)]
$output disconnect
$output connect $raw
[$gate findITerm A] connect $raw
[$gate findITerm B] connect $reset
[$gate findITerm Y] connect $enable_n
set box [$driver getBBox]
$gate setOrient [$driver getOrient]
$gate setLocation [$box xMax] [$box yMin]
$gate setPlacementStatus PLACED

# Legalization sees every other cell held, so only the new gate moves.
detailed_placement
set gate_box [$gate getBBox]
puts [format "RDATA: %s (%s) placed at (%.3f %.3f) um, %.2f um from its driver" \
  [$gate getName] [$master getName] [expr {[$gate_box xMin] / double($dbu)}] [expr {[$gate_box yMin] / double($dbu)}] \
  [expr {(abs([$gate_box xMin] - [$box xMax]) + abs([$gate_box yMin] - [$box yMin])) / double($dbu)}]]
foreach name $held {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail_eco "legalization changed the status of $name"
  }
}
set added_file [open $::env(REPORTS_DIR)/rdata_added.txt w]
puts $added_file [$gate getName]
close $added_file

global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/rdata_congestion_patch.rpt

# DETAILED ROUTING
# The nets whose pins changed are routed again in full: the enable, whose
# driver is now the gate, the new net from the old driver, and the reset
# branch with its new load.
set rerouted {}
foreach net [list $enable_n $raw $reset] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "RDATA: [llength $rerouted] nets routed again: [join $rerouted { }]"
set nets_file [open $::env(REPORTS_DIR)/rdata_nets.txt w]
puts $nets_file [join $rerouted "\n"]
close $nets_file

set route_report $::env(REPORTS_DIR)/rdata_route_drc.rpt
set route_args [list -output_drc $route_report -output_maze $::env(RESULTS_DIR)/rdata_maze.log \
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
  puts "RDATA route repair round $round: rerouting [llength $nets] nets"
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
