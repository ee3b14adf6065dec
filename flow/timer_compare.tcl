foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(COMPARE_SPEF)
set out_prefix $::env(COMPARE_OUT)

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  format %.3f $value
}

# ENDPOINT CLASS
proc endpoint_class {pin} {
  set direction [get_property $pin direction]
  if {[get_property $pin is_port]} {
    return ${direction}_port
  }
  set cell [get_lib_cells -of_objects [$pin instance]]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return sram_$direction
  }
  if {[get_property $cell is_clock_gate]} {
    return clock_gate
  }
  return register
}

# ENDPOINTS
# Each endpoint gets its worst setup and hold slack over every path group and
# clock. An empty field is an endpoint that has no check of that kind here,
# such as a reset synchronizer input, whose hold is false. The timer also
# counts pins that drive nothing (unused input bits, open SRAM read bits) as
# endpoints, and those have neither.
set out [open $out_prefix.endpoints.tsv w]
puts $out [join {endpoint class setup_slack_ps hold_slack_ps} "\t"]
set count 0
foreach pin [sta::endpoints] {
  puts $out [join [list [get_full_name $pin] [endpoint_class $pin] \
    [ps [get_property $pin slack_max]] [ps [get_property $pin slack_min]]] "\t"]
  incr count
}
close $out
puts "COMPARE endpoints: $count"

# PORT REFERENCE
# The port budgets are set against a register clock pin that the SDC picks
# from this session's own clock arrivals, and sign-off picks its own, so the
# choice is written out to be compared.
set sdc_copy $out_prefix.sdc
write_sdc -no_timestamp $sdc_copy
set sdc_in [open $sdc_copy]
set references {}
foreach line [split [read $sdc_in] "\n"] {
  if {[regexp -- {-reference_pin \[get_pins \{(.*?)\}\]} $line -> pin]
      && [regexp -- {-clock \[get_clocks \{(.*?)\}\]} $line -> clock]} {
    dict set references $clock $pin
  }
}
close $sdc_in
if {![dict size $references]} {
  error "COMPARE: no port budget with a reference pin in $sdc_copy"
}
set reference_out [open $out_prefix.reference.tsv w]
puts $reference_out [join {clock reference_pin early_ps late_ps} "\t"]
dict for {clock pin} $references {
  set clock_pin [get_pins $pin]
  puts $reference_out [join [list $clock [get_full_name $clock_pin] [ps [get_property $clock_pin arrival_min_rise]] \
    [ps [get_property $clock_pin arrival_max_rise]]] "\t"]
}
close $reference_out

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "COMPARE written: $out_prefix"
