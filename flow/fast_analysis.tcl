# Setup paths of eco-1 at one corner and one mode, for the 1.1 GHz grade.
# Writes, under ANALYSIS_OUT (a file prefix):
#   .paths.tsv    worst path of every failing setup endpoint, with its shape
#   .skew.tsv     clock latency, downstream setup and input hold slack of the
#                 instance at each failing endpoint
#   .swap.tsv     cells swapped to SLVT and the slack before and after
#   .after.tsv    endpoints still failing after the swap
#   .summary.tsv  worst and total slack, counts and clock spread
set_thread_count $::env(ANALYSIS_THREADS)
foreach lib $::env(ANALYSIS_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ANALYSIS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ANALYSIS_SPEF)
set out_prefix $::env(ANALYSIS_OUT)
set swap_cells [expr {[info exists ::env(ANALYSIS_SWAP)] && $::env(ANALYSIS_SWAP) eq "1"}]

proc ps {value} {
  if {![string is double -strict $value]} {
    return ""
  }
  format %.2f $value
}

proc tsv_row {channel fields} {
  puts $channel [join $fields "\t"]
}

# PROCEDURES
# Location of a pin or port in um, from its shapes.
proc pin_xy {pin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[get_property $pin is_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc vt_of {master} {
  if {[regexp {_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return ""
}

# Rising-edge arrival of core_clk at a pin, midway between early and late as
# the tree report takes it, or the late one as a setup launch takes it.
proc clock_arrival {pin_name {which mid}} {
  with_output_to_variable text [list report_arrival -digits 3 $pin_name]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    if {$which eq "late"} {
      return $late
    }
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# CLOCK NETWORK
# Every cell with a pin on a clock net: tree buffers, clock gates, and the
# registers and SRAMs that the tree reaches.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

proc is_register {inst} {
  set cell [get_cells [$inst getName]]
  expr {[get_property [get_lib_cells -of_objects $cell] is_sequential]}
}

# PATH SHAPE
# One row a path: logic depth, launch, cell and wire delay, Vt mix of the
# logic cells, distances and fanout. Also returns the logic cells on it.
proc path_row {path logic_var} {
  upvar $logic_var logic
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set points [get_property $path points]
  set first [lindex $points 0]
  set start_arrival [get_property $first arrival]
  set previous $start_arrival
  set previous_pin [get_property $first pin]
  set cell_delay 0.0
  set net_delay 0.0
  set stages 0
  set vt_counts [dict create SL 0 L 0 R 0]
  set wire_total 0.0
  set wire_max 0.0
  set fanout_max 0
  set index 0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$index > 0} {
      set step [expr {$arrival - $previous}]
      set is_driver [expr {![get_property $pin is_port] && [get_property $pin direction] eq "output"}]
      if {$is_driver} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set cell_delay [expr {$cell_delay + $step}]
        incr stages
        set master [[$inst getMaster] getName]
        set vt [vt_of $master]
        if {$vt ne ""} {
          dict incr vt_counts $vt
        }
        lappend logic [$inst getName]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
          set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
          set fanout_max [expr {max($fanout_max, $fanout)}]
        }
      } else {
        set net_delay [expr {$net_delay + $step}]
        set span [distance [pin_xy $previous_pin] [pin_xy $pin]]
        set wire_total [expr {$wire_total + $span}]
        set wire_max [expr {max($wire_max, $span)}]
      }
    }
    set previous $arrival
    set previous_pin $pin
    incr index
  }
  set start_xy [pin_xy $start]
  set end_xy [pin_xy $end]
  # The path starts at the output pin, so the launch (clock to output) is
  # its arrival less the clock's arrival at the launching instance.
  set start_inst ""
  set start_master port
  set launch ""
  if {![get_property $start is_port]} {
    set instance [sta::sta_to_db_inst [$start instance]]
    set start_inst [$instance getName]
    set start_master [[$instance getMaster] getName]
    foreach clock_pin {CLK clk} {
      if {[$instance findITerm $clock_pin] ne "NULL"} {
        set clock [clock_arrival [get_full_name [sta::db_to_sta_pin [$instance findITerm $clock_pin]]] late]
        if {$clock ne ""} {
          set launch [expr {$start_arrival - $clock}]
        }
      }
    }
  }
  set end_inst ""
  set end_master port
  set end_pin ""
  if {![get_property $end is_port]} {
    set instance [sta::sta_to_db_inst [$end instance]]
    set end_inst [$instance getName]
    set end_master [[$instance getMaster] getName]
    set end_pin [get_property $end lib_pin_name]
  }
  list [get_full_name $end] $end_inst $end_master $end_pin [get_full_name $start] $start_inst $start_master \
    [ps [get_property $path slack]] [ps [lindex [get_property [lindex $points end] arrival] 0]] [ps $start_arrival] \
    [ps $launch] [ps $cell_delay] [ps $net_delay] $stages \
    [dict get $vt_counts SL] [dict get $vt_counts L] [dict get $vt_counts R] \
    [format %.1f [lindex $start_xy 0]] [format %.1f [lindex $start_xy 1]] \
    [format %.1f [lindex $end_xy 0]] [format %.1f [lindex $end_xy 1]] \
    [format %.1f [distance $start_xy $end_xy]] [format %.1f $wire_total] [format %.1f $wire_max] $fanout_max
}

set path_header {endpoint end_inst end_master end_pin startpoint start_inst start_master slack_ps arrival_ps \
  start_arrival_ps launch_ps cell_ps net_ps stages vt_sl vt_l vt_r start_x start_y end_x end_y \
  distance_um wire_um wire_max_um fanout_max}

proc failing_paths {} {
  find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint
}

# SLACK
set summary [open $out_prefix.summary.tsv w]
tsv_row $summary {item value}
# The timer's own calls answer in seconds.
proc summary_slack {channel label} {
  tsv_row $channel [list ${label}_setup_wns_ps [ps [expr {[sta::worst_slack_cmd max] * 1e12}]]]
  tsv_row $channel [list ${label}_setup_tns_ps [ps [expr {[sta::total_negative_slack_cmd max] * 1e12}]]]
  tsv_row $channel [list ${label}_hold_wns_ps [ps [expr {[sta::worst_slack_cmd min] * 1e12}]]]
}
summary_slack $summary before
report_worst_slack -max -digits 2
report_tns -digits 2
report_worst_slack -min -digits 2

# FAILING ENDPOINTS
set paths [failing_paths]
tsv_row $summary [list before_failing_endpoints [llength $paths]]
set path_out [open $out_prefix.paths.tsv w]
tsv_row $path_out $path_header
set on_paths {}
set ends {}
foreach path $paths {
  set logic {}
  tsv_row $path_out [path_row $path logic]
  foreach name $logic {
    dict set on_paths $name 1
  }
  set end [get_property $path endpoint]
  if {![get_property $end is_port]} {
    dict set ends [[sta::sta_to_db_inst [$end instance]] getName] [get_property $path slack]
  }
}
close $path_out
puts "ANALYSIS failing endpoints: [llength $paths]"

# NEAR ENDPOINTS
# Worst path of every endpoint within 20 ps of failing, to show what the
# next paths are once the failing ones are mended.
set near_out [open $out_prefix.near.tsv w]
tsv_row $near_out $path_header
foreach path [find_timing_paths -path_delay max -slack_min 0 -slack_max 20 -group_path_count 5000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  set logic {}
  tsv_row $near_out [path_row $path logic]
}
close $near_out

with_output_to_variable worst_text {report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 1}
set worst_out [open $out_prefix.worst.rpt w]
puts $worst_out $worst_text
close $worst_out

# CLOCK SPREAD
# Arrival of core_clk at every register clock pin and every SRAM clock pin, as
# the tree report measures it, to bound the delay a register may take.
set register_times {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} {
    continue
  }
  set time [clock_arrival [get_full_name $pin]]
  if {$time ne ""} {
    lappend register_times $time
  }
}
set macro_times {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set time [clock_arrival [$inst getName]/clk]
    if {$time ne ""} {
      lappend macro_times $time
    }
  }
}
if {[llength $register_times] > 0} {
  tsv_row $summary [list clock_registers [llength $register_times]]
  tsv_row $summary [list clock_register_min_ps [ps [tcl::mathfunc::min {*}$register_times]]]
  tsv_row $summary [list clock_register_max_ps [ps [tcl::mathfunc::max {*}$register_times]]]
}
if {[llength $macro_times] > 0} {
  tsv_row $summary [list clock_macros [llength $macro_times]]
  tsv_row $summary [list clock_macro_min_ps [ps [tcl::mathfunc::min {*}$macro_times]]]
  tsv_row $summary [list clock_macro_max_ps [ps [tcl::mathfunc::max {*}$macro_times]]]
}

# USEFUL SKEW
# For the instance at each failing endpoint: its clock arrival, the worst setup
# slack at its outputs (the paths that it launches) and the worst hold slack at
# its data inputs, scan input included, because a later clock there also
# thins the shift-mode hold.
set skew_out [open $out_prefix.skew.tsv w]
tsv_row $skew_out {instance master clock_ps endpoint_slack_ps downstream_setup_ps hold_d_ps hold_all_ps}
foreach name [dict keys $ends] {
  set inst [$block findInst $name]
  set downstream ""
  set hold_data ""
  set hold_all ""
  set clock ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    set pin [sta::db_to_sta_pin $iterm]
    if {[$iterm isOutputSignal]} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && ($downstream eq "" || $slack < $downstream)} {
        set downstream $slack
      }
    } elseif {[$iterm isInputSignal]} {
      if {$mterm in {CLK clk}} {
        set clock [clock_arrival [get_full_name $pin]]
        continue
      }
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack]} {
        continue
      }
      if {$hold_all eq "" || $slack < $hold_all} {
        set hold_all $slack
      }
      if {$mterm ni {SI SE} && ($hold_data eq "" || $slack < $hold_data)} {
        set hold_data $slack
      }
    }
  }
  tsv_row $skew_out [list $name [[$inst getMaster] getName] [ps $clock] [ps [dict get $ends $name]] \
    [ps $downstream] [ps $hold_data] [ps $hold_all]]
}
close $skew_out

# CELL COUNTS
proc slvt_count {block} {
  set standard 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} $name]} {
      continue
    }
    incr standard
    if {[vt_of $name] eq "SL"} {
      incr slvt
    }
  }
  list $standard $slvt
}
lassign [slvt_count $block] standard slvt
tsv_row $summary [list standard_cells $standard]
tsv_row $summary [list before_slvt_cells $slvt]

# VT SWAP
# Every logic cell on a failing path moves to its SLVT master of the same
# footprint. Registers, clock cells and hold cells stay. Each pass takes the
# paths that still fail, so a path that becomes worst after a swap is taken
# too, up to three passes. The wires keep eco-1's extraction.
if {$swap_cells} {
  set db [ord::get_db]
  set swap_out [open $out_prefix.swap.tsv w]
  tsv_row $swap_out {pass cell from to dont_touch}
  set swapped {}
  set candidates $on_paths
  for {set pass 1} {$pass <= 3} {incr pass} {
    set count 0
    foreach name [dict keys $candidates] {
      if {[dict exists $swapped $name] || [string match hold* $name] || [dict exists $clock_cells $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {[is_register $inst]} {
        continue
      }
      set from [[$inst getMaster] getName]
      if {![regsub {_(L|R)$} $from {_SL} to]} {
        continue
      }
      set target [$db findMaster $to]
      if {$target eq "NULL"} {
        puts "ANALYSIS no SLVT master for $from ($name)"
        continue
      }
      # The layout marks its ECO cells dont_touch. The swap here is only timed,
      # never written, so the mark is lifted for it and the cell listed.
      set locked [$inst isDoNotTouch]
      if {$locked} {
        $inst setDoNotTouch 0
      }
      replace_cell $name $to
      dict set swapped $name 1
      tsv_row $swap_out [list $pass $name $from $to $locked]
      incr count
    }
    puts "ANALYSIS swap pass $pass: $count cells"
    tsv_row $summary [list swap_pass${pass}_cells $count]
    tsv_row $summary [list swap_pass${pass}_setup_wns_ps [ps [expr {[sta::worst_slack_cmd max] * 1e12}]]]
    tsv_row $summary [list swap_pass${pass}_setup_tns_ps [ps [expr {[sta::total_negative_slack_cmd max] * 1e12}]]]
    set remaining [failing_paths]
    tsv_row $summary [list swap_pass${pass}_failing_endpoints [llength $remaining]]
    if {$count == 0 || [llength $remaining] == 0} {
      break
    }
    set candidates {}
    foreach path $remaining {
      set logic {}
      path_row $path logic
      foreach name $logic {
        dict set candidates $name 1
      }
    }
  }
  tsv_row $summary [list swap_cells [dict size $swapped]]
  summary_slack $summary after
  lassign [slvt_count $block] standard slvt
  tsv_row $summary [list after_slvt_cells $slvt]
  set after_out [open $out_prefix.after.tsv w]
  tsv_row $after_out $path_header
  foreach path [failing_paths] {
    set logic {}
    tsv_row $after_out [path_row $path logic]
  }
  close $after_out

  # MARGIN SWAP
  # The same swap on every path below ANALYSIS_SWAP_MARGIN ps, for the margin
  # that the grade would keep against the sign-off timer.
  set margin $::env(ANALYSIS_SWAP_MARGIN)
  set count 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set logic {}
    path_row $path logic
    foreach name $logic {
      if {[dict exists $swapped $name] || [string match hold* $name] || [dict exists $clock_cells $name]} {
        continue
      }
      set inst [$block findInst $name]
      set from [[$inst getMaster] getName]
      if {[is_register $inst] || ![regsub {_(L|R)$} $from {_SL} to] || [$db findMaster $to] eq "NULL"} {
        continue
      }
      set locked [$inst isDoNotTouch]
      if {$locked} {
        $inst setDoNotTouch 0
      }
      replace_cell $name $to
      dict set swapped $name 1
      tsv_row $swap_out [list margin $name $from $to $locked]
      incr count
    }
  }
  close $swap_out
  tsv_row $summary [list margin_ps $margin]
  tsv_row $summary [list margin_cells $count]
  summary_slack $summary margin
  tsv_row $summary [list margin_below_ps [llength [find_timing_paths -path_delay max -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]]
  lassign [slvt_count $block] standard slvt
  tsv_row $summary [list margin_slvt_cells $slvt]

  report_worst_slack -max -digits 2
  report_tns -digits 2
  report_worst_slack -min -digits 2
}
close $summary
puts "ANALYSIS written: $out_prefix"
