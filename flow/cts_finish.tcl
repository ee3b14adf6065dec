# Arrival of a clock's rising edge at a pin, midway between early and late,
# in one corner.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean arrival at FF at the given register clock pins
proc launch_mean {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival [$pin getName] core_clk fast]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Nets of the tree below a net, through buffers only, so that a branch never
# crosses a clock gate. The net itself is left out: behind a clock gate it is
# the gate's own output, and an SRAM branch there loaded the one-finger gate
# with its wire (run route-8: 20 fF, 319 ps of slew, 143 ps of delay, and
# 100 ps added to the whole estimator tree).
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found $output
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# MACRO CLOCK PINS
# Every SRAM input is launched from a register at the macro's pin edge, and at
# FF the macro's hold exceeds that register's clock-to-output. Each SRAM clock
# pin therefore gets a buffer of its own beside the pin, tapped from its own
# clock's tree where that brings it ahead of its launch registers. The offset
# must lie within 20 to 60 ps at both SS and FF, and after routing it was 1.6
# to 2.2 times as large at SS as at FF (runs route-8 and route-19; the more of
# the SRAM's clock path is wire, the larger), so the target at FF is 27 ps. A tap is any pin of the tree, so that the new branch is short and
# loads the tree little; of the taps near the wanted arrival the nearest wins.
# The tree is never followed through a clock gate, so a gated SRAM stays gated
# and an ungated one ungated.
set offset_target 27.0
set buffer_delay 12.0
set microns_per_ps 4.0
set macro_buffer $::env(MACRO_CLOCK_CELL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tap that best trades distance from the pin against arrival error
proc pick_tap {taps wanted pin_x pin_y} {
  upvar dbu dbu microns_per_ps microns_per_ps
  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    # A tap that comes too early can be made up with delay buffers, one that
    # comes too late cannot, so lateness costs 32 times as much. (With eight
    # times, run route-11 left five SRAMs 11 to 57 ps late at SS.)
    if {$arrival > $wanted} {
      set cost [expr {$distance + 4.0 * $microns_per_ps * ($arrival - $wanted)}]
    } else {
      set cost [expr {$distance + $microns_per_ps / 8.0 * ($wanted - $arrival)}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival]
    }
  }
  return [lrange $best 1 2]
}

# GATED BRANCHES
# The tree builder balances a clock gate's branch against the free registers
# only coarsely: at placement the pyramids' gated registers came about 35 ps
# after the mean, which set the insertion delay, and the lanes' about 10 ps
# before it. A branch whose mean lies more than 10 ps after the mean of all
# core_clk registers at SS moves its gate's clock pin, through a buffer beside
# the gate, to an earlier tap of the free tree; one more than 10 ps before it
# gets delay buffers in front of its gate, four at most.
proc branch_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]
                && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc slow_mean {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set arrival [clock_arrival [$iterm getName] core_clk slow]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set branch_limit 10.0
set branch_buffer_delay 20.0
set free_root [[$block findBTerm core_clk] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
      dict set gates [$inst getName] [branch_registers $gclk]
    }
  }
}
set all_registers [branch_registers $free_root]
dict for {gate registers} $gates {
  lappend all_registers {*}$registers
}
set overall [slow_mean $all_registers]
set free_taps {}
foreach net [tree_nets $free_root] {
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] placed x y
    set arrival [clock_arrival [$iterm getName] core_clk slow]
    if {$placed && $arrival ne ""} {
      lappend free_taps [list $net $x $y $arrival]
    }
  }
}
dict for {gate registers} $gates {
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  set late [expr {[slow_mean $registers] - $overall}]
  lassign [$clock_pin getAvgXY] found gate_x gate_y
  if {$late > $branch_limit} {
    set wanted [expr {[clock_arrival [$clock_pin getName] core_clk slow] - $late - $branch_buffer_delay}]
    lassign [pick_tap $free_taps $wanted $gate_x $gate_y] net arrival
    if {$net eq ""} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $net
    set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $gate/CLK] \
      -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
      -buffer_name gate_clock -net_name gate_clock]
    set_dont_touch $buffer
    estimate_parasitics -placement
  } elseif {$late < -$branch_limit} {
    set first [get_pins $gate/CLK]
    for {set added 0} {$added < 4 && $late < -$branch_limit} {incr added} {
      set cell [insert_buffer -buffer_cell $::env(MACRO_DELAY_CELL) -load_pins $first \
        -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
        -buffer_name gate_delay -net_name gate_delay]
      set first [get_pins [get_full_name $cell]/A]
      estimate_parasitics -placement
      set late [expr {[slow_mean $registers] - $overall}]
    }
  }
  puts [format "Gated branch %s: %d registers, %.1f ps from the mean at SS" $gate [llength $registers] \
    [expr {[slow_mean $registers] - $overall}]]
}

set taps {}
dict for {name source} $::sram_clock_nets {
  if {[dict exists $taps $source]} {
    continue
  }
  set found {}
  foreach net [tree_nets [$block findNet $source]] {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] placed x y
      set arrival [clock_arrival [$iterm getName] core_clk fast]
      if {$placed && $arrival ne ""} {
        lappend found [list $net $x $y $arrival]
      }
    }
  }
  dict set taps $source $found
}


set macros {}
dict for {name source} $::sram_clock_nets {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set launch {}
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set register [$block findInst [get_full_name $cell]]
    set register_clock [$register findITerm CLK]
    if {$register_clock ne "NULL" && [$register_clock getNet] ne "NULL"} {
      lappend launch $register_clock
    }
  }
  if {[llength $launch] == 0} {
    utl::error FLW 40 "$name has no launch registers on core_clk."
  }
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set wanted [expr {[launch_mean $launch] - $offset_target - $buffer_delay}]
  lassign [pick_tap [dict get $taps $source] $wanted $pin_x $pin_y] net arrival
  if {$net eq ""} {
    utl::error FLW 41 "$name finds no tap on the tree below $source."
  }

  $clock_pin connect $net
  set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $name/clk] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name macro_clock -net_name macro_clock]
  dict set macros $name [list $source $launch $buffer $net $pin_x $pin_y $wanted]
}

# Wires and loads shift the arrivals from the estimate: each SRAM whose
# offset falls short of the target by more than a few picoseconds moves to an
# earlier tap, by that error, three times at most. One that comes too early
# is left to the delay buffers below.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {name entry} $macros {
    lassign $entry source launch buffer net pin_x pin_y wanted
    set offset [expr {[launch_mean $launch] - [clock_arrival $name/clk core_clk fast]}]
    set error [expr {$offset - $offset_target}]
    if {$error >= -5.0} {
      continue
    }
    set wanted [expr {$wanted + $error}]
    lassign [pick_tap [dict get $taps $source] $wanted $pin_x $pin_y] better
    dict set macros $name [list $source $launch $buffer $net $pin_x $pin_y $wanted]
    if {$better eq "" || $better eq $net} {
      continue
    }
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    $input disconnect
    $input connect $better
    dict set macros $name [list $source $launch $buffer $better $pin_x $pin_y $wanted]
    incr moved
  }
  puts "Macro clock round $round: $moved SRAM clock buffers moved"
}

# DELAY TO THE TARGET
# Taps lie one tree level apart, about 25 ps at FF, so an SRAM whose offset
# still exceeds the target gets buffers in front of its clock buffer, one at a
# time, eight at most: until it lies within 4 ps of the target at FF and
# under 46 ps at SS, but never to under 22 ps at FF by the last buffer's step.
# A delay buffer adds about twice as much at SS as at FF, more than the tree
# does, so the SS offset is watched too.
set delay_cell $::env(MACRO_DELAY_CELL)
set delay_cells {}
dict for {name entry} $macros {
  lassign $entry source launch buffer net pin_x pin_y
  set step 10.0
  set last ""
  for {set added 0} {$added < 8} {incr added} {
    estimate_parasitics -placement
    set offset [expr {[launch_mean $launch] - [clock_arrival $name/clk core_clk fast]}]
    set slow_offset [expr {[slow_mean $launch] - [clock_arrival $name/clk core_clk slow]}]
    if {$last ne ""} {
      set step [expr {$last - $offset}]
    }
    set last $offset
    if {$offset <= $offset_target + 4.0 && $slow_offset <= 46.0} {
      break
    }
    if {$offset - $step < 22.0} {
      break
    }
    set first [get_pins [get_full_name [lindex [dict get $macros $name] 2]]/A]
    foreach delay $delay_cells {
      if {[dict get $delay macro] eq $name} {
        set first [get_pins [dict get $delay name]/A]
      }
    }
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $first \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name macro_delay -net_name macro_delay]
    lappend delay_cells [dict create macro $name name [get_full_name $cell]]
  }
}
foreach delay $delay_cells {
  set_dont_touch [get_cells [dict get $delay name]]
}
puts "Macro clock delay buffers: [llength $delay_cells]"

# LATE SRAMS
# An SRAM still under 24 ps at FF has no earlier tap within
# reach; its clock buffer then goes, and the pin hangs on the tap itself, if
# that brings it nearer the target, or else the buffer becomes a stronger one
# if that does. (Run route-13 left the cost bank of u_estimator_lr, behind its
# clock gate, at 14.3 ps at FF, and run route-15, without the stronger buffer,
# that of u_estimator_rl at 19.9 ps. A bound of 26 ps upsized three SRAMs that
# were within the window, and one of them came to 72.5 ps at SS in run
# route-17.) Without its buffer, that of u_estimator_lr came to 58.6 ps at SS
# after routing (run route-20), so the buffer goes only where the SS offset
# stays at 48 ps or less.
dict for {name entry} $macros {
  lassign $entry source launch buffer net
  estimate_parasitics -placement
  set offset [expr {[launch_mean $launch] - [clock_arrival $name/clk core_clk fast]}]
  if {$offset >= 24.0} {
    continue
  }
  set buffer_inst [$block findInst [get_full_name $buffer]]
  set input_net [[$buffer_inst findITerm A] getNet]
  set clock_pin [[$block findInst $name] findITerm clk]
  set output_net [$clock_pin getNet]
  if {[llength [$output_net getITerms]] != 2} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $input_net
  estimate_parasitics -placement
  set direct [expr {[launch_mean $launch] - [clock_arrival $name/clk core_clk fast]}]
  set direct_slow [expr {[slow_mean $launch] - [clock_arrival $name/clk core_clk slow]}]
  if {$direct > $offset && $direct_slow <= 48.0} {
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $output_net
    dict set macros $name [list $source $launch "" $input_net]
    puts [format "Macro clock: %s without its buffer, offset %.1f ps at FF (was %.1f)" $name $direct $offset]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $output_net
  # Else a stronger clock buffer, which drives the wire to the pin faster.
  set weaker [$buffer_inst getMaster]
  $buffer_inst swapMaster [[ord::get_db] findMaster $::env(MACRO_FAST_CELL)]
  estimate_parasitics -placement
  set stronger [expr {[launch_mean $launch] - [clock_arrival $name/clk core_clk fast]}]
  if {$stronger > $offset} {
    puts [format "Macro clock: %s on a %s, offset %.1f ps at FF (was %.1f)" $name $::env(MACRO_FAST_CELL) $stronger $offset]
  } else {
    $buffer_inst swapMaster $weaker
  }
}

# Repair keeps the SRAM clock buffers where they are.
estimate_parasitics -placement
dict for {name entry} $macros {
  lassign $entry source launch buffer net
  if {$buffer ne ""} {
    set_dont_touch $buffer
  }
  set mean [launch_mean $launch]
  puts [format "Macro clock: %s on %s, launch mean %.1f ps, offset %.1f ps at FF over %d registers" \
    $name [$net getName] $mean [expr {$mean - [clock_arrival $name/clk core_clk fast]}] [llength $launch]]
}
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
source $::env(MVI_ROOT)/$::env(MVI_FUNC_SDC)
set_propagated_clock [all_clocks]

# The functional constraints hold scan_en low, which would leave the shift
# paths into the scan inputs without hold repair. The flow times them too;
# sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]
# Its setup paths, though, exist in no mode at this clock: in functional mode
# scan_en is held low (constraints/func.sdc), and in shift mode sign-off times
# them against the 10 ns shift clock (constraints/shift.sdc). Left in, they
# were 5,047 of the repair's setup endpoints at -197 ps (run route-10) and
# held it back from the functional paths, so the flow drops them for setup
# only; hold repair still sees every shift path.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# TIMING REPAIR
# Setup at SS and hold at FF, both corners loaded.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
