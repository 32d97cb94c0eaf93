create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

source constraints/abiu_pca_common.sdc

# shift: the reset synchronizers are bypassed and every flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
# as above, scan_en also holds the clock gates open
set_case_analysis 1 [get_ports scan_en]
# the resets are held released while the chains shift, so that the bypassed synchronizers clear nothing
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# every port at half the shift period
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid hop_valid hop_state[*] raw_in_data[*] raw_in_valid res_ready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready raw_out_data[*] raw_out_valid res_data[*] res_valid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]

set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$reg -max 20.0 $reg_inputs
set_input_delay {*}$reg -min 0.0 $reg_inputs
set_output_delay {*}$reg -max 20.0 $reg_outputs
set_output_delay {*}$reg -min 0.0 $reg_outputs
