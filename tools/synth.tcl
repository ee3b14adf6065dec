lassign $argv out_dir threads sdc
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Slow corner of all three thresholds, with the SRAM views last since the first
# file sets the units.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_2048x39 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# CELLS
# Scan swaps each flip-flop for its SDFH or SDFL twin after the floorplan, so
# flip-flops without a twin are barred, and so are latches, scan flip-flops and
# clock gates, which come only from the wrappers. The full adder cell is barred
# too: its weak outputs gave 60 to 110 ps a stage and 80 to 100 ps of slew in
# the routed adder trees (run route-8), where synthesis had estimated them met.
set_dont_use {FAx1_ASAP7* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}

# DESIGN
read_rtl -top mvi {*}$rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc
# Synthesis sizes each sum to the time that its own estimate leaves. After
# routing, the adder trees (estimator cost sums, pyramid luma, lane blending)
# arrived up to 227 ps later at SS than that estimate (run route-8), so
# synthesis works to 120 ps more setup uncertainty on core_clk than the
# constraints give; the layout is timed to the constraints alone.
set_clock_uncertainty -setup 150 [get_clocks core_clk]
set_dont_touch [get_cells *u_icg]

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/synth.v
