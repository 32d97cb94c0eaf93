if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# slew limit
# the SRAMs' address and mask pins carry a Liberty limit of 0.04 ns that no cell meets, so they are held to this one
set_max_transition 0.75 [current_design]

# clk_core and clk_reg
# the register port crosses in a four-phase handshake with held data, so each crossing needs only a bound of one core period
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# as above, the other way
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# crossings between the asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# as above, the other way
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# resets
# rst_core_n and rst_reg_n assert asynchronously and are released through synchronizers
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
