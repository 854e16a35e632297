# Mode-decision unit, functional mode

# Core clock
create_clock -name clk -period 7.142 [get_ports clk]

# Register-port clock
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.214 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan off. The flow's own SDC sets test_ports_free to leave both pins
# open, so that the shift paths get their hold repair in the same run.
if {![info exists test_ports_free] || !$test_ports_free} {
  # Functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset synchronizers and clock gates in normal use
  set_case_analysis 0 [get_ports test_mode]
}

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

# Budgets that revision B tightens
if {![info exists candidate_budget]} {
  set candidate_budget 2.86
}
if {![info exists entropy_budget]} {
  set entropy_budget 3.21
}

# Source stream
set source_inputs [get_ports {src_tdata[*] src_tvalid src_tlast}]
set_input_delay {*}$core -max 3.57 $source_inputs
set_input_delay {*}$core -min 0.0 $source_inputs
set_output_delay {*}$core -max 3.57 [get_ports src_tready]
set_output_delay {*}$core -min 0.0 [get_ports src_tready]

# Candidate stream
set candidate_inputs [get_ports {cand_tdata[*] cand_tuser[*] cand_tvalid}]
set_input_delay {*}$core -max $candidate_budget $candidate_inputs
set_input_delay {*}$core -min 0.0 $candidate_inputs
set_output_delay {*}$core -max $candidate_budget [get_ports cand_tready]
set_output_delay {*}$core -min 0.0 [get_ports cand_tready]

# Reconstruction stream
set reconstruction_outputs [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
set_output_delay {*}$core -max 3.21 $reconstruction_outputs
set_output_delay {*}$core -min 0.0 $reconstruction_outputs
set_input_delay {*}$core -max 3.21 [get_ports rec_tready]
set_input_delay {*}$core -min 0.0 [get_ports rec_tready]

# Entropy stream
set entropy_outputs [get_ports {ent_tdata[*] ent_tvalid ent_tlast}]
set_output_delay {*}$core -max $entropy_budget $entropy_outputs
set_output_delay {*}$core -min 0.0 $entropy_outputs
set_input_delay {*}$core -max $entropy_budget [get_ports ent_tready]
set_input_delay {*}$core -min 0.0 [get_ports ent_tready]

# Register port
set register_inputs [get_ports {reg_rst_n reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 20.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 20.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# Scan and test pins
# Chain 0 starts with the reg_clk registers, so its input counts on reg_clk.
set core_test_budget [expr {0.4 * 7.142}]
set test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $core_test_budget $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_input_delay {*}$register -max [expr {0.4 * 40.0}] [get_ports {scan_in[0]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max $core_test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Core reset
# The reset pin is asynchronous and has no budget of its own. It is asserted at
# once and released through its synchronizer, so bound its paths to the
# synchronizer and the register-port side by one core period, without hold.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous pin, so no removal or hold check from it
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# The register port crosses by a request and acknowledge handshake with
# two-stage synchronizers, and address and data are held while the request is
# high. Bound each crossing's data path by the core period and leave its hold
# unchecked, because the two clocks have no phase relation.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same handshake, in the other direction
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No phase relation between the clocks, so no hold check across them
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Same, in the other direction
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Planned SRAM clock branch, before the tree exists
# The tree will clock the SRAMs about 1.1 ns ahead of the mean register
# arrival (slow corner), so the read paths gain that time and the paths into
# the SRAM pins lose it. Placement and its repair see the same split through an
# ideal latency on the SRAM clock pins; once the tree is built, propagated
# clocks replace it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -1.1 [get_pins *u_macro/A_CLK]
}
