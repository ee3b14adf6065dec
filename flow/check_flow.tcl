set faults 0
proc fault {text} {
  global faults
  puts "FAIL: $text"
  incr faults
}

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_2048x39 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(LAYOUT_DB)

# CONSTRAINTS
# Each query of the constraint files that finds nothing is a fault. Queries
# made inside procedures, such as those of the sign-off helper, are not
# counted.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command _all_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [_all_COMMAND {*}$args]
    set caller [info frame -1]
    if {[llength $found] == 0 && [dict get $caller type] ne "proc"} {
      set file [expr {[dict exists $caller file] ? [dict get $caller file] : $::env(CHECK_SDC)}]
      fault "$file: COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)

with_output_to_variable setup_report {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
  fault "check_setup in $::env(CHECK_SDC):\n$setup_report"
}

if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # MACROS
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fault "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fault "macro [$inst getName] lies outside the core"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fault "macros [$first getName] and [$second getName] overlap"
      }
    }
  }

  # SUPPLIES
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fault "power grid of $net: $message"
    }
  }
}

# TIMING
# Slack at the slow corner on placement wires, for the record; it is no check.
if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts [format "Setup at SS: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

if {$faults} {
  puts "$faults faults in $::env(LAYOUT_DB) under $::env(CHECK_SDC)"
  exit 1
}
puts "Checks passed: $::env(LAYOUT_DB) under $::env(CHECK_SDC)"
