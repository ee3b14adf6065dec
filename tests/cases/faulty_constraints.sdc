source constraints/func.sdc

# A register that does not exist and an output left without a delay.
set_false_path -to [get_pins no_such_register/D]
unset_output_delay -clock core_clk [get_ports {pnl_tdata[0]}]
