# Mode-decision unit, scan shift mode

# Both clocks at the tester's 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.214 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift mode: every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates open, resets straight from the pin
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set shift_budget [expr {0.4 * 40.0}]

# Ports on the core clock
set core_inputs [get_ports {rst_n src_tdata[*] src_tvalid src_tlast cand_tdata[*] cand_tuser[*] cand_tvalid rec_tready ent_tready scan_en test_mode}]
set core_inputs [concat $core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
set core_outputs [get_ports {src_tready cand_tready rec_tdata[*] rec_tvalid rec_tlast ent_tdata[*] ent_tvalid ent_tlast scan_out[*]}]
set_input_delay {*}$core -max $shift_budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $shift_budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Register port, and chain 0, which starts with the reg_clk registers
set register_inputs [get_ports {reg_rst_n reg_req reg_wr reg_addr[*] reg_wdata[*] scan_in[0]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max $shift_budget $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max $shift_budget $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# Clock crossings
# The tester runs both clocks, but the two trees are not balanced against
# each other. Bound each crossing by the shift period and leave its hold
# unchecked, as in functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same, in the other direction
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check between the unbalanced trees
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Same, in the other direction
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
