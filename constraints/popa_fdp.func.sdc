# Popa-FDP functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name cmd_clk -period 20.0 [get_ports cmd_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode holds the scan enable low. The flow sets scan_enable_free so that the shift
# paths (Q to SCD) get hold repair in the same session.
if {![info exists ::scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}
# Functional mode holds scan_mode low, which keeps reset_sync and the clock gates in use.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {det_ready scan_out[*]}]
set_load 0.020 [get_ports {res_data[*] res_valid res_last}]
set_load 0.020 [get_ports {cmd_rx_ready cmd_tx_*}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Detector stream
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2.7 [get_ports {det_data[*] det_valid det_last}]
set_input_delay {*}$core -min 0.0 [get_ports {det_data[*] det_valid det_last}]
set_output_delay {*}$core -max 2.7 [get_ports det_ready]
set_output_delay {*}$core -min 0.0 [get_ports det_ready]

# Result stream
set_input_delay {*}$core -max 3.8 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 3.8 [get_ports {res_data[*] res_valid res_last}]
set_output_delay {*}$core -min 0.0 [get_ports {res_data[*] res_valid res_last}]

# Command link
set link [at_mean_arrival cmd_clk]
set_input_delay {*}$link -max 9.0 [get_ports {cmd_rx_data[*] cmd_rx_first cmd_rx_valid cmd_tx_ready}]
set_input_delay {*}$link -min 0.0 [get_ports {cmd_rx_data[*] cmd_rx_first cmd_rx_valid cmd_tx_ready}]
set_output_delay {*}$link -max 9.0 [get_ports {cmd_rx_ready cmd_tx_data[*] cmd_tx_first cmd_tx_valid}]
set_output_delay {*}$link -min 0.0 [get_ports {cmd_rx_ready cmd_tx_data[*] cmd_tx_first cmd_tx_valid}]

# Scan ports
# Nothing reads scan_out outside shift mode, and scan_in reaches only scan inputs that scan_en
# holds off. We bound both by one core period so that they stay timed without a budget.
set_max_delay 7.5 -from [get_ports {scan_in[*]}]
set_max_delay 7.5 -to [get_ports {scan_out[*]}]

# Resets
# Both resets assert asynchronously and are released through reset_sync, so we bound their
# paths by one core period and drop the removal check, which the synchronizers make moot.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n cmd_rst_n}]
set_false_path -hold -from [get_ports {rst_n cmd_rst_n}]

# Crossings between clk and cmd_clk
# The clocks are asynchronous and cmd_bridge hands one access at a time over a four-phase
# handshake. We bound every crossing path by one core period so that held data settles before
# its synchronized request, and drop hold, which has no meaning between unrelated edges.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cmd_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks cmd_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cmd_clk]
set_false_path -hold -from [get_clocks cmd_clk] -to [get_clocks clk]

# Design rules
set_max_fanout 8 [current_design]
