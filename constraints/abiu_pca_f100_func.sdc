create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

source constraints/abiu_pca_f100_common.sdc

# test_mode only bypasses the reset synchronizers for scan and is held low in operation
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low in operation and reaches the flops of both clocks, so it is bounded like a reset; left free, the scan paths keep their hold checks
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_en]
# as above, scan_en has no hold relation to either clock
set_false_path -hold -from [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# samples
set_input_delay {*}$core -max 4.8 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_output_delay {*}$core -max 6.0 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# hop events
set_input_delay {*}$core -max 5.4 [get_ports {hop_valid hop_state[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {hop_valid hop_state[*]}]

# pass-through
set_input_delay {*}$core -max 6.0 [get_ports {raw_in_data[*] raw_in_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {raw_in_data[*] raw_in_valid}]
set_output_delay {*}$core -max 6.0 [get_ports {raw_out_data[*] raw_out_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {raw_out_data[*] raw_out_valid}]

# results
set_input_delay {*}$core -max 6.0 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 6.0 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {res_data[*] res_valid}]

# register port
set_input_delay {*}$reg -max 20.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# scan, idle in operation: half a period, on the clock of each chain
set_input_delay {*}$core -max 5.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$reg -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max 5.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$reg -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[7]}]
