# PIN EDGES
# Streams of frame n and n-1 enter on the west edge, the panel stream leaves on
# the east edge, and control, clocks, resets and scan sit on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Each stream gets its own quarter of the west edge, south to north in the
# order of its consumer: est_r and est_l toward the pyramids in the middle,
# ren_l and ren_r toward the render relays in the north. Left to itself the
# pin placer spread a stream over nearly the whole edge, and the stream
# input's flags then had to cross the full height of the die.
set band [expr {$die_height / 4}]
set band_start 0
foreach stream {est_r est_l ren_l ren_r} {
  set_io_pin_constraint -region left:$band_start-[expr {$band_start + $band}] -pin_names [get_ports ${stream}_*]
  set band_start [expr {$band_start + $band}]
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
