set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delay arcs get twice the
# margin. A -cell_delay derate leaves check arcs as they are: the setup and
# hold that an SRAM input needs get their 10% in constraints/sram_checks.sdc,
# which the constraints of release 2.2 add.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# ESTIMATION AND RENDER STREAMS
set stream_in [get_ports -filter "direction == input" {est_* ren_*}]
set stream_out [get_ports -filter "direction == output" {est_* ren_*}]
set_input_delay {*}$core_arrival -max 550 $stream_in
set_input_delay {*}$core_arrival -min 0 $stream_in
set_output_delay {*}$core_arrival -max 550 $stream_out
set_output_delay {*}$core_arrival -min 0 $stream_out

# PANEL STREAM
set panel_in [get_ports -filter "direction == input" pnl_*]
set panel_out [get_ports -filter "direction == output" pnl_*]
set_input_delay {*}$core_arrival -max 400 $panel_in
set_input_delay {*}$core_arrival -min 0 $panel_in
set_output_delay {*}$core_arrival -max 400 $panel_out
set_output_delay {*}$core_arrival -min 0 $panel_out

# REGISTER PORT
set register_in [get_ports -filter "direction == input" reg_*]
set register_out [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$cfg_arrival -max 2500 $register_in
set_input_delay {*}$cfg_arrival -min 0 $register_in
set_output_delay {*}$cfg_arrival -max 2500 $register_out
set_output_delay {*}$cfg_arrival -min 0 $register_out

# SCAN
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 500 [get_ports "scan_en $core_scan_in"]
set_input_delay {*}$core_arrival -min 0 [get_ports "scan_en $core_scan_in"]
set_output_delay {*}$core_arrival -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_arrival -max 2500 [get_ports {scan_in[16]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$cfg_arrival -max 2500 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[16]}]

# RESETS
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$core_arrival 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_arrival 0 [get_ports cfg_rst_n]
# Resets are asserted asynchronously and reach only synchronizer first
# stages, so their delay is bounded to one core period.
set_max_delay -ignore_clock_latency -from $reset_ports 1000
# No hold check on the resets, because the synchronizers take them at any time.
set_false_path -hold -from $reset_ports

# CROSSINGS
# Core to configuration: status and handshake cross through synchronizers,
# and the status bus is held until acknowledged, so only its skew is bounded.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] 1000
# No hold check on that crossing, because the held bus is sampled only after the handshake.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Configuration to core: the configuration bus is held for a four-phase
# handshake through synchronizers, so only its skew is bounded.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] 1000
# No hold check on that crossing, because the held bus is sampled only after the handshake.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
