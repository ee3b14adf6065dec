set utilization 0.52
set utilization_tolerance 0.005
set macro_halo 2.0
set tap_gap 14.0
set core_chains 16
set chain_balance 1.05
set synchronizer_stage {\.stage[12](\\\[|\$)}

set misses 0
proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_of {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# UTILIZATION
# The outline holds the synthesized netlist and the taps at the starting
# utilization.
set synthesized_area 0.0
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> cell_name]} {
    set master [[ord::get_db] findMaster $cell_name]
    if {$master ne "NULL"} {
      set synthesized_area [expr {$synthesized_area + [area_of $master]}]
    }
  }
}
close $netlist

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set tap_area 0.0
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_of $master]
  set placed_area [expr {$placed_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set start [expr {($synthesized_area + $tap_area) / $core_area}]
set placed [expr {$placed_area / $core_area}]
puts [format "Utilization: %.2f%% at the start, %.2f%% placed; core %.3f x %.3f um" \
  [expr {100 * $start}] [expr {100 * $placed}] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
if {abs($start - $utilization) > $utilization_tolerance} {
  miss [format "starting utilization %.2f%%, planned %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
}

# MACRO ORIENTATION
# Pins face the logic that uses them: west-side banks face east (MY), east-side
# banks west (R0), and the field banks face the channel of their pair.
set expected {
  u_quarter_l.* MY
  u_quarter_r.* R0
  u_coarse.* MY
  u_estimator_lr.* MY
  u_estimator_rl.* MY
}
set fields {}
set row_banks {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set group ""
  foreach {pattern want} $expected {
    if {[string match $pattern $name]} {
      set group $pattern
      if {$orient ne $want} {
        miss "$name is $orient, not $want"
      }
    }
  }
  if {[string match u_field_store.* $name]} {
    lappend fields [list [[$inst getBBox] xMin] $inst]
  } elseif {[string match u_row_crossbar.* $name]} {
    lappend row_banks [list [[$inst getBBox] xMin] $inst]
  } elseif {$group eq ""} {
    miss "$name belongs to no macro group of the floorplan"
  }
}
set order {MY R0 MY R0}
foreach field [lsort -integer -index 0 $fields] want $order {
  set inst [lindex $field 1]
  if {$inst eq "" || [$inst getOrient] ne $want} {
    miss "field banks from west to east must be [join $order {, }]"
    break
  }
}
set index 0
foreach bank [lsort -integer -index 0 $row_banks] {
  set inst [lindex $bank 1]
  set want [expr {$index < [llength $row_banks] / 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $want} {
    miss "row bank [$inst getName] is [$inst getOrient], not $want"
  }
  incr index
}
if {[llength $fields] != 4 || [llength $row_banks] != 8 || [llength $macros] != 24} {
  miss "[llength $macros] macros, [llength $fields] field banks and [llength $row_banks] row banks; 24, 4 and 8 planned"
}

# KEEP-OUTS
# No row lies within the halo of a macro, and every gap narrower than a tap
# distance next to a macro is blocked.
set halo [expr {round($macro_halo * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      miss "row [$row getName] lies within the halo of [$inst getName]"
    }
  }
}
proc blocked {x0 y0 x1 y1} {
  upvar block block
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}
set gap [expr {round($tap_gap * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set above [$core yMax]
  foreach other $macros {
    set next [$other getBBox]
    if {[$next yMin] >= [$box yMax] && [$next xMin] < [$box xMax] && [$next xMax] > [$box xMin]} {
      set above [expr {min($above, [$next yMin])}]
    }
  }
  if {$above > [$box yMax] && $above - [$box yMax] < $gap && ![blocked [$box xMin] [$box yMax] [$box xMax] $above]} {
    miss "the gap above [$inst getName] is narrower than $tap_gap um and not blocked"
  }
  if {[$box yMin] > [$core yMin] && [$box yMin] - [$core yMin] < $gap && ![blocked [$box xMin] [$core yMin] [$box xMax] [$box yMin]]} {
    set below 1
    foreach other $macros {
      set next [$other getBBox]
      if {[$next yMax] <= [$box yMin] && [$next xMin] < [$box xMax] && [$next xMax] > [$box xMin]} {
        set below 0
      }
    }
    if {$below} {
      miss "the gap under [$inst getName] is narrower than $tap_gap um and not blocked"
    }
  }
}

# PIN EDGES
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set edge south
  if {[string match est_* $name] || [string match ren_* $name]} {
    set edge west
  } elseif {[string match pnl_* $name]} {
    set edge east
  } elseif {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}]]
  if {![dict get $on $edge]} {
    miss "port $name is not on the $edge edge"
  }
  if {$name eq "core_clk" && abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) > [$die dx] / 20} {
    miss "core_clk is not at the middle of the south edge"
  }
}

# ROUTING LAYERS
# Signals route on M2 to M7, pins included; M8 and M9 carry the supplies, whose
# pins are the M9 straps. Sign-off's routing check holds the routed wires to
# M7.
set tech [[ord::get_db] getTech]
if {[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] ne "M7"} {
  miss "signal routing ends at [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], not M7"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {($supply && $layer ne "M9") || (!$supply && [[$box getTechLayer] getRoutingLevel] > 7)} {
        miss "pin of [$bterm getName] on $layer"
      }
    }
  }
}
set flow_settings [read [open $::env(FLOW_CONFIG)]]
if {![regexp -line {^export MAX_ROUTING_LAYER = M7$} $flow_settings]} {
  miss "the flow's MAX_ROUTING_LAYER is not M7"
}

# SCAN CHAINS
# Each chain runs from its scan_in port through scan inputs to its scan_out
# port, on one clock. Buffers and inverters that repair put on the way are
# passed through.
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs 0
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      } elseif {[$pin isOutputSignal]} {
        lappend outputs $pin
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend found {*}[sinks_of [[lindex $outputs 0] getNet]]
    } else {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list bterm $bterm]
  }
  return $found
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set clock [$driver findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$driver findITerm A]
    }
    if {$clock eq "NULL"} {
      return ""
    }
    set net [$clock getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set want_clock [expr {$chain < $core_chains ? "core_clk" : "cfg_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set next ""
    foreach found [sinks_of $net] {
      lassign $found kind sink
      if {$kind eq "bterm"} {
        if {[$sink getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        if {$next ne ""} {
          miss "chain $chain forks after [$last getName]"
        }
        set next [$sink getInst]
      }
    }
    if {$ended || $next eq ""} {
      break
    }
    set name [$next getName]
    if {[dict get $scan_flops $name]} {
      miss "$name is in a chain twice"
      break
    }
    dict set scan_flops $name 1
    if {[clock_of $next] ne $want_clock} {
      miss "chain $chain ($want_clock) holds $name on '[clock_of $next]'"
    }
    if {[regexp $synchronizer_stage $name]} {
      miss "chain $chain holds the synchronizer stage $name"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    miss "chain $chain does not reach scan_out\[$chain\] after [expr {$last eq "" ? "its port" : [$last getName]}]"
  }
  puts "Scan chain $chain: $length flip-flops on $want_clock"
  if {$chain < $core_chains} {
    lappend lengths $length
  }
}
dict for {name stitched} $scan_flops {
  if {!$stitched} {
    miss "scan flip-flop $name is in no chain"
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$shortest == 0 || double($longest) / $shortest > $chain_balance} {
  miss "core chains hold $shortest to $longest flip-flops"
}

if {$misses} {
  puts "$misses misses in $::env(LAYOUT_DB)"
  exit 1
}
puts "Floorplan and scan targets met in $::env(LAYOUT_DB)"
