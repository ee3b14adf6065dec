# POWER RECOVERY: STOP ON A SLACK UNDER ITS MARGIN
# Times the changed layout with its own extracted SPEF at one corner, in one
# mode, and fails if
#   - an endpoint that a removed hold cell reached has less hold slack than
#     the floor of this corner plus the timer guard (SRAM inputs: plus the
#     allowance for their typical-only view),
#   - any endpoint has less hold slack than CHECK_WORST_HOLD_PS (the release's
#     floor of 3 ps plus the timer guard), unless it had less at the start too
#     (CHECK_START_WORST, the start layout's thin endpoints) and has not lost
#     more than CHECK_NOISE_PS, what rerouting next to it may change,
#   - setup slack is under CHECK_SETUP_PS (func mode) or not positive.
# CHECK_ENDPOINTS lists the endpoints with their class, from the selection.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set hold_margin $::env(CHECK_HOLD_PS)
set sram_margin [expr {$hold_margin + $::env(CHECK_SRAM_EXTRA_PS)}]
set setup_margin $::env(CHECK_SETUP_PS)
set worst_hold_margin $::env(CHECK_WORST_HOLD_PS)

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

set in [open $::env(CHECK_ENDPOINTS)]
gets $in header
if {$header ne "endpoint\tclass"} {
  error "CHECK: $::env(CHECK_ENDPOINTS) starts with '$header', not the endpoint table's header"
}
set count 0
set worst_touched ""
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] end class
  if {[catch {get_pins $end} pin] && [catch {get_ports $end} pin]} {
    fail "$corner $mode: endpoint $end is not in the layout"
    continue
  }
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} {
    fail "$corner $mode: endpoint $end has no hold slack"
    continue
  }
  set need [expr {$class eq "sram_input" ? $sram_margin : $hold_margin}]
  if {$slack < $need} {
    fail [format "%s %s: hold slack %.2f ps at %s (%s) under its margin of %.2f ps" $corner $mode $slack $end $class $need]
  }
  if {$worst_touched eq "" || $slack < [lindex $worst_touched 0]} {
    set worst_touched [list $slack $end]
  }
  incr count
}
close $in
if {$count == 0} {
  fail "$corner $mode: no endpoint in $::env(CHECK_ENDPOINTS)"
}

proc worst {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {![regexp "worst slack $side (\[-0-9.\]+)" $text -> value]} {
    error "CHECK: report_worst_slack -$side printed '$text'"
  }
  return $value
}
set hold [worst min]
set setup [worst max]
set start_slack {}
set in [open $::env(CHECK_START_WORST)]
gets $in header
if {$header ne "endpoint\thold_slack_ps"} {
  error "CHECK: $::env(CHECK_START_WORST) starts with '$header', not the thin endpoint table's header"
}
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] end slack
  dict set start_slack $end $slack
}
close $in
set thin 0
foreach path [find_timing_paths -path_delay min -slack_max $worst_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  incr thin
  if {![dict exists $start_slack $end]} {
    fail [format "%s %s: hold slack %.2f ps at %s under %.2f ps" $corner $mode $slack $end $worst_hold_margin]
  } elseif {$slack < [dict get $start_slack $end] - $::env(CHECK_NOISE_PS)} {
    fail [format "%s %s: hold slack %.2f ps at %s under %.2f ps, and %.2f ps at the start" \
      $corner $mode $slack $end $worst_hold_margin [dict get $start_slack $end]]
  } else {
    puts [format "CHECK %s %s: hold slack %.2f ps at %s, %.2f ps at the start" $corner $mode $slack $end [dict get $start_slack $end]]
  }
}
if {$mode eq "func" && $setup < $setup_margin} {
  fail [format "%s %s: worst setup slack %.2f ps under %.2f ps" $corner $mode $setup $setup_margin]
}
if {$setup <= 0} {
  fail [format "%s %s: worst setup slack %.2f ps" $corner $mode $setup]
}
puts [format "CHECK %s %s: setup %.2f ps, hold %.2f ps, worst of %d endpoints of removed hold cells %.2f ps at %s" \
  $corner $mode $setup $hold $count {*}$worst_touched]
if {$failures} {
  puts "CHECK $corner $mode: $failures failures"
  exit 1
}
puts "CHECK $corner $mode: passed"
