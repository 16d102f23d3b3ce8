# Popa-FDP scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock pins at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cmd_clk -period 40.0 [get_ports cmd_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift mode holds the scan enable high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds scan_mode high, which opens the clock gates and bypasses reset_sync.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Core clock ports and chains 0 to 6
set core [at_mean_arrival clk]
set core_inputs [get_ports {det_data[*] det_valid det_last res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {det_ready res_data[*] res_valid res_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Command link ports and chain 7
set link [at_mean_arrival cmd_clk]
set link_inputs [get_ports {cmd_rx_data[*] cmd_rx_first cmd_rx_valid cmd_tx_ready scan_in[7]}]
set link_outputs [get_ports {cmd_rx_ready cmd_tx_data[*] cmd_tx_first cmd_tx_valid scan_out[7]}]
set_input_delay {*}$link -max 10.0 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set_output_delay {*}$link -max 10.0 $link_outputs
set_output_delay {*}$link -min 0.0 $link_outputs

# Resets
# With scan_mode high the resets bypass reset_sync and reach every register. The tester holds
# them inactive while shifting, so we bound their paths by one core period and drop removal.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n cmd_rst_n}]
set_false_path -hold -from [get_ports {rst_n cmd_rst_n}]

# Crossings between clk and cmd_clk
# The two clock pins stay unrelated in shift. No chain crosses, and the functional crossings
# through cmd_bridge keep the same bound as in functional mode, without hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cmd_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks cmd_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cmd_clk]
set_false_path -hold -from [get_clocks cmd_clk] -to [get_clocks clk]

# Design rules
set_max_fanout 8 [current_design]
