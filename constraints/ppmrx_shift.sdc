# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE CONTROLS
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates open and reset synchronizers bypassed, so every chain shifts.
set_case_analysis 1 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# clk ports, scan chains 0 to 14 among them
set clk_inputs [get_ports {fe_bins[*] fe_valid fb_in_data[*] fb_in_valid dec_ready scan_en test_mode}]
set clk_outputs [get_ports {dec_data[*] dec_valid dec_first dec_order[*] fb_out_data[*] fb_out_valid}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max 16.0 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max 16.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# reg_clk ports, scan chain 15 among them
set_input_delay {*}$reg_clk_edge -max 16.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
set_input_delay {*}$reg_clk_edge -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
set_output_delay {*}$reg_clk_edge -max 16.0 [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_output_delay {*}$reg_clk_edge -min 0.0 [get_ports {reg_ack reg_rdata[*] scan_out[15]}]

# ASYNCHRONOUS RESETS
# With test_mode set the resets drive the flops' reset pins straight, with no clock edge to time
# them, so their wires are bounded to one clk functional period.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {rst_n fb_rst_n reg_rst_n}]
# An asynchronous reset input has no hold relation to a clock; the bound above replaces it.
set_false_path -hold -from [get_ports {rst_n fb_rst_n reg_rst_n}]

# CLOCK CROSSINGS
# reg_clk and clk stay asynchronous in shift mode, and no chain crosses between them. Functional
# crossings keep the bound of one clk functional period, independent of the trees.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# clk to reg_clk, bounded the same way.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between asynchronous clocks has no meaning; the synchronizers and held data cover it.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between asynchronous clocks, clk to reg_clk, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
