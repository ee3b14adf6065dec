# VT BY SLACK AFTER ROUTING (RELEASE 2.0)
# On the routed layout with its extracted SPEF, at SS in func mode: logic
# cells on the worst path of every endpoint under VT_TARGET_PS move one
# flavour faster (RVT to LVT, LVT to SLVT) until every endpoint reaches it or
# its path has nothing left to swap; then logic cells with setup slack to
# spare move back to RVT, as in the 1.2 recovery (flow/recovery_vt.tcl), as
# long as every endpoint keeps VT_MARGIN_PS. The flavours of a cell share
# outline and pins, so no wire changes. Cells of the clock network, registers
# and hold cells keep their masters.
foreach lib $::env(VT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(VT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VT_SPEF)
set margin $::env(VT_MARGIN_PS)
set target $::env(VT_TARGET_PS)
set start $::env(VT_START_PS)
set hold_pattern $::env(HOLD_CELL_PATTERN)

# CLOCK NETWORK
# Traced from the clock ports through buffers, inverters and clock gates; the
# cells that it reaches are held, and so is every register and macro.
set clock_cells {}
set work {}
foreach port {core_clk cfg_clk} {
  lappend work [[$block findBTerm $port] getNet]
}
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $clock_cells $name]} {
      continue
    }
    dict set clock_cells $name 1
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG|CKINV|HB)} [$master getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend work [$out getNet]
      }
    }
  }
}
puts "VT clock network: [dict size $clock_cells] cells held"

proc output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# CANDIDATES
set candidates {}
set logic {}
set held_clock 0
set held_sequential 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base flavour]} {
    continue
  }
  if {[dict exists $clock_cells $name]} {
    incr held_clock
    continue
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TAP|FILL|DECAP|TIE)} $base]} {
    incr held_sequential
    continue
  }
  if {[string match $hold_pattern $name]} {
    continue
  }
  dict set logic $name $base
  if {$flavour eq "R"} {
    continue
  }
  set target_cell [get_lib_cells -quiet */${base}_ASAP7_75t_R]
  if {$target_cell eq ""} {
    puts "VT no RVT flavour of [$master getName] for $name"
    continue
  }
  lappend candidates [list $inst [$master getName] ${base}_ASAP7_75t_R $flavour]
}
puts "VT logic cells: [dict size $logic]; held: $held_clock on the clock network, $held_sequential sequential or physical"

# The masters before any swap, for the table.
set original {}
foreach name [dict keys $logic] {
  dict set original $name [[[$block findInst $name] getMaster] getName]
}

# PASSES
# A pass swaps every candidate of the pass whose output slack is at least
# VT_START_PS to its target flavour. Then, as long as an endpoint's setup
# slack is under the margin, every cell that the pass swapped on the
# endpoint's worst path goes back to the master it had before the pass. The
# first pass takes every candidate to RVT. Reverting is coarse, since a whole
# path goes back, so a second pass tries those cells at RVT again with the
# timing of the first pass's result, and a third tries the SLVT cells that are
# still SLVT at LVT.
set final_master {}
proc run_pass {title candidates} {
  global block margin start final_master
  set swapped {}
  foreach candidate $candidates {
    lassign $candidate name from to
    set slack [output_slack [$block findInst $name]]
    if {$slack eq "" || $slack < $start} {
      continue
    }
    dict set swapped $name [list $from $to]
  }
  foreach name [dict keys $swapped] {
    swap_master $name [lindex [dict get $swapped $name] 1]
  }
  set tried [dict size $swapped]
  set reverted {}
  for {set round 1} {$round <= 30} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set back {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $swapped $name]} {
          dict set back $name 1
        }
      }
    }
    if {[dict size $back] == 0} {
      error "VT: [llength $paths] endpoints under the margin of $margin ps with no cell of the pass on their worst path"
    }
    foreach name [dict keys $back] {
      swap_master $name [lindex [dict get $swapped $name] 0]
      lappend reverted [list $name {*}[dict get $swapped $name]]
      dict unset swapped $name
    }
    puts "VT $title round $round: [llength $paths] endpoints under $margin ps, [dict size $back] cells reverted"
  }
  if {[llength [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10 -endpoint_path_count 1]]} {
    error "VT: endpoints under the margin of $margin ps after 30 rounds of $title"
  }
  foreach name [dict keys $swapped] {
    dict set final_master $name [lindex [dict get $swapped $name] 1]
  }
  puts "VT $title: $tried swapped, [llength $reverted] reverted, [dict size $swapped] kept"
  return $reverted
}


# The ECO left its frozen cells marked dont_touch; the mark is lifted for the
# swap and set again after it.
proc swap_master {name master} {
  set inst [$::block findInst $name]
  set mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [sta::get_full_name [sta::db_to_sta_inst $inst]]] $master
  $inst setDoNotTouch $mark
}

# SPEED-UP
# Each round moves the cells on the worst path of every endpoint under the
# target one flavour faster, and timing is updated before the next.
proc faster {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}
report_worst_slack -max -digits 2
set sped {}
for {set round 1} {$round <= 40} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set changes {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {![dict exists $logic $name] || [dict exists $changes $name]} {
        continue
      }
      set next [faster [[[$block findInst $name] getMaster] getName]]
      if {$next ne "" && [get_lib_cells -quiet */$next] ne ""} {
        dict set changes $name $next
      }
    }
  }
  if {[dict size $changes] == 0} {
    puts "VT speed-up round $round: [llength $paths] endpoints under $target ps with nothing left to swap on their worst paths"
    break
  }
  foreach name [dict keys $changes] {
    swap_master $name [dict get $changes $name]
    dict set sped $name 1
  }
  puts "VT speed-up round $round: [llength $paths] endpoints under $target ps, [dict size $changes] cells one flavour faster"
}
set under [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
puts "VT speed-up: [dict size $sped] cells changed, [llength $under] endpoints left under $target ps"
foreach path [lrange $under 0 19] {
  puts [format "VT under target: %s %.2f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# RECOVERY
# Cells that the speed-up moved stay where it put them. Where it left an
# endpoint under the margin, the recovery keeps the worst slack that it left.
set worst ""
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst < $margin} {
  puts [format "VT recovery margin lowered from %.2f to %.2f ps, the worst slack after the speed-up" $margin $worst]
  set margin [expr {$worst - 0.01}]
}
set keep_candidates {}
foreach candidate $candidates {
  lassign $candidate inst from to flavour
  if {![dict exists $sped [$inst getName]]} {
    lappend keep_candidates $candidate
  }
}
set candidates $keep_candidates
report_worst_slack -max -digits 2
set first {}
foreach candidate $candidates {
  lassign $candidate inst from to flavour
  lappend first [list [$inst getName] $from $to]
}
set reverted [run_pass "pass 1 (to RVT)" $first]
set reverted [run_pass "pass 2 (reverted cells to RVT again)" $reverted]
set third {}
foreach item $reverted {
  lassign $item name from to
  if {[string match *_ASAP7_75t_SL $from]} {
    lappend third [list $name $from [string map {_ASAP7_75t_SL _ASAP7_75t_L} $from]]
  }
}
run_pass "pass 3 (SLVT cells to LVT)" $third
report_worst_slack -max -digits 2

# RESULT
# The table lists each cell whose master changed, from the routed layout's to
# the last.
set counts {}
set out [open $::env(VT_LIST) w]
puts $out [join {cell from to} "\t"]
foreach name [lsort [dict keys $original]] {
  set from [dict get $original $name]
  set to [[[$block findInst $name] getMaster] getName]
  if {[dict exists $final_master $name] && $to ne [dict get $final_master $name]} {
    error "VT: $name is $to, its last swap was to [dict get $final_master $name]"
  }
  if {$from eq $to} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} $from -> a
  regexp {_ASAP7_75t_(\w+)$} $to -> b
  dict incr counts "$a to $b"
  puts $out [join [list $name $from $to] "\t"]
}
close $out
puts "VT result: [join [lmap {k v} $counts {format "%d %s" $v $k}] {, }]"
write_db $::env(VT_DB)
