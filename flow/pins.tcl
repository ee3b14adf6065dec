# PIN EDGES
# Streams of frame n and n-1 enter on the west edge, the panel stream leaves on
# the east edge, and control, clocks, resets and scan sit on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# The four streams take equal bands of the west edge, the estimation streams
# in the middle next to the pyramid builders. Left free, the placer put 211 of
# the 272 pins in the top 60 um, and the crossing of the left quarter column
# on M6 above them did not route clean.
set band [expr {$die_height / 4}]
foreach {index streams} {0 ren_l_* 1 est_l_* 2 est_r_* 3 ren_r_*} {
  set low [expr {$index * $band}]
  set high [expr {($index + 1) * $band}]
  set_io_pin_constraint -region left:$low-$high -pin_names [get_ports $streams]
}
set_io_pin_constraint -region right:* -pin_names [get_ports pnl_*]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {core_rst_n scan_*}]

# The register port and its clock and reset come in under the control channel,
# between the eighth and cost banks and the field banks, where the register
# file sits at the south end.
set channel_start 0
set channel_end $die_width
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[string match u_coarse.* $name] || [string match u_estimator_*.* $name]} {
    if {[[$inst getMaster] isBlock]} {
      set channel_start [expr {max($channel_start, double([$box xMax]) / $dbu)}]
    }
  } elseif {[string match u_field_store.* $name] && [[$inst getMaster] isBlock]} {
    set channel_end [expr {min($channel_end, double([$box xMin]) / $dbu)}]
  }
}
set_io_pin_constraint -region bottom:$channel_start-$channel_end -pin_names [get_ports {reg_* cfg_clk cfg_rst_n}]

# The core clock enters at the middle of the south edge, under the field
# group, where its trunk starts.
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
