# PIN EDGES
# Streams of frame n and n-1 enter on the west edge, the panel stream leaves on
# the east edge, and control, clocks, resets and scan sit on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

set_io_pin_constraint -region left:* -pin_names [get_ports {est_* ren_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports pnl_*]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {reg_* *_clk *_rst_n scan_*}]

# The core clock enters at the middle of the south edge, under the field
# group, where its trunk starts.
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
