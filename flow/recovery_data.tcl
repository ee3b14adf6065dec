# POWER RECOVERY: TIMING DATA OF ONE CORNER AND MODE
# Reads a routed layout with its extracted SPEF at one corner, in one mode,
# and writes three tables for the recovery's selection and its run record:
#   DATA_OUT.hold.tsv       each hold cell: its delay on the worst hold path
#                           through it and every endpoint that it reaches,
#                           with the hold slack through it
#   DATA_OUT.endpoints.tsv  the worst hold and setup slack of every endpoint
#                           that a hold cell reaches
#   DATA_OUT.worst.tsv      every endpoint with less than 25 ps of hold slack
#   DATA_OUT.cells.tsv      every standard cell: master, whether it is part
#                           of the clock network, and the worst setup and hold
#                           slack at its output
# One corner a session, as the sign-off timer runs them.
foreach lib $::env(DATA_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DATA_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DATA_SPEF)
set pattern $::env(HOLD_CELL_PATTERN)
set out_prefix $::env(DATA_OUT)

# Times are in the SDC's unit, ps.
proc ps {value} {
  if {![string is double -strict $value]} {
    return ""
  }
  format %.2f $value
}

proc instance_of {pin} {
  sta::sta_to_db_inst [$pin instance]
}

# Class of a hold path by its endpoint and start point, as in the hold cell
# report (flow/hold_cells.tcl).
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_full_name $start] eq "scan_en"} {
    return scan_enable
  }
  if {[get_property $end is_port]} {
    return output_port
  }
  set end_pin [get_property $end lib_pin_name]
  set end_inst [instance_of $end]
  set end_cell [get_lib_cells -of_objects [$end instance]]
  if {[[$end_inst getMaster] isBlock]} {
    return sram_input
  }
  if {[get_property $end_cell is_clock_gate]} {
    return clock_gate
  }
  if {$end_pin eq "SE"} {
    return scan_enable
  }
  if {[get_property $start is_port]} {
    return input_port
  }
  if {$end_pin eq "SI"} {
    return scan_shift
  }
  return register
}

# CLOCK NETWORK
# Every cell with a pin on a clock net: the tree's buffers, the clock gates
# and the registers and SRAMs that the tree reaches.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# HOLD CELLS
set hold_out [open $out_prefix.hold.tsv w]
puts $hold_out [join {cell master class delay_ps worst_slack_ps endpoints} "\t"]
set reached {}
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $pattern $name]} {
    continue
  }
  incr count
  set output [sta::db_to_sta_pin [$inst findITerm Y]]
  set paths [find_timing_paths -path_delay min -through $output -group_path_count 200 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set delay 0.0
  set worst ""
  set worst_class none
  set ends {}
  foreach path $paths {
    set slack [get_property $path slack]
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && [instance_of $pin] eq $inst} {
        set delay [expr {max($delay, $arrival - $previous)}]
      }
      set previous $arrival
    }
    set end [get_full_name [get_property $path endpoint]]
    lappend ends "$end=[ps $slack]"
    dict set reached $end 1
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_class [path_class $path]
    }
  }
  puts $hold_out [join [list $name [[$inst getMaster] getName] $worst_class [ps $delay] [ps $worst] [join $ends ,]] "\t"]
}
close $hold_out
puts "DATA hold cells: $count, reaching [dict size $reached] endpoints"

# ENDPOINTS
set end_out [open $out_prefix.endpoints.tsv w]
puts $end_out [join {endpoint hold_slack_ps setup_slack_ps} "\t"]
foreach end [dict keys $reached] {
  if {[catch {get_pins $end} pin] && [catch {get_ports $end} pin]} {
    error "DATA: endpoint $end not found"
  }
  puts $end_out [join [list $end [ps [get_property $pin slack_min]] [ps [get_property $pin slack_max]]] "\t"]
}
close $end_out

# THIN ENDPOINTS
set worst_out [open $out_prefix.worst.tsv w]
puts $worst_out [join {endpoint hold_slack_ps} "\t"]
foreach path [find_timing_paths -path_delay min -slack_max 25 -group_path_count 1000000 -endpoint_path_count 1] {
  puts $worst_out [join [list [get_full_name [get_property $path endpoint]] [ps [get_property $path slack]]] "\t"]
}
close $worst_out

# STANDARD CELLS
set cell_out [open $out_prefix.cells.tsv w]
puts $cell_out [join {cell master clock setup_slack_ps hold_slack_ps} "\t"]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set setup ""
  set hold ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {[string is double -strict $s] && ($setup eq "" || $s < $setup)} {
      set setup $s
    }
    if {[string is double -strict $h] && ($hold eq "" || $h < $hold)} {
      set hold $h
    }
  }
  set name [$inst getName]
  puts $cell_out [join [list $name [$master getName] [dict exists $clock_cells $name] [ps $setup] [ps $hold]] "\t"]
  incr cells
}
close $cell_out
puts "DATA standard cells: $cells"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "DATA written: $out_prefix"
