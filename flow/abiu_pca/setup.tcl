set top $::env(TOP)
set build $::env(BUILD)

# floorplan: the outline frozen at RTL freeze, 46% of its core at the freeze candidate's synthesis
set frozen_core_width 2790.82
set frozen_core_height 1860.48
set frozen_die_width 2811.06
set frozen_die_height 1882.24
set site unithd
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# bands, south to north
set south_gap 30.0
set tie_channel 30.0
set corridor_wires 257
set corridor_layer met3
set corridor_track_use 0.70
set fifo_width 150.0
set tile_share 0.36
set loop_strip_min 60.0
set odd_loop_corner 85.0

# SRAM rules: tops 0.8 um above the 6.9 um grid, and 60 um apart
set sram_grid 6.9
set sram_grid_offset 0.8
set sram_spacing 60.0
set macro_halo 10.0
set channel_height 200.0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# pins
set pin_hor_layer met3
set pin_ver_layer met2

# routing
set signal_layers met1-met4
set clock_layers met3-met4

# power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 60.0
set strap5_width 3.2
set strap5_pitch 60.0

# scan: seven chains on clk_core and one on clk_reg
set scan_chains {
    0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_reg
}

# placement
set place_density 0.50
set last_stage_registers {*u_loop?.phase_sum* *u_loop?.phase_carry* *u_loop?.integrator* *u_loop?.offset*}
set last_stage_padding 1
# the mouth of the register gap, where the register file's reads of every unit converge, at 30% cell density at most
set density_limits {1000.0 950.0 1250.0 1250.0 30}
set spare_set {
    sky130_fd_sc_hd__nand2_2 3 sky130_fd_sc_hd__nor2_2 3 sky130_fd_sc_hd__inv_2 3 sky130_fd_sc_hd__mux2_1 2
    sky130_fd_sc_hd__dfxtp_1 2
}
set spare_clusters {loop0 4 loop1 4 loop2 4 loop3 4 hop 4 registers 2}
set place_routability 0
set setup_margin 0.0
# slew and load are repaired this far, in percent, inside their limits, which sign-off judges on its own extraction
set limit_margin 10
set pass_stage_width 300.0

# clock tree
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_pin_buffer sky130_fd_sc_hd__clkbuf_8
set cts_max_skew 0.25
set cts_cluster_size 20
set cts_cluster_diameter 60
set hold_margin 0.05
set sram_clock_window 0.15

# register names of the units that get a region; the register file's counters of hop, sample and record events sit
# with the hop logic that counts them, so that only their read data enters the register gap
set unit_registers {
    loop0 {u_loop0.*}
    loop1 {u_loop1.*}
    loop2 {u_loop2.*}
    loop3 {*u_loop3.*}
    hop {u_predictor.* u_solver.* u_stats.* u_reg_file.hops_accepted* u_reg_file.hops_ignored*
        u_reg_file.missing_samples* u_reg_file.records_dropped*}
    fifo {u_fifo.*}
    pass1 {u_pass.first_* u_pass.u_first_gate.*}
    pass2 {u_pass.out_* u_pass.u_second_gate.*}
    registers {u_reg_port.* u_reg_file.*}
}

# gates that feed several units join the hop logic in the centre, as do those that gather from other units into the
# register file (its read multiplexers), which then reduce beside their sources; the pass-through stays apart
set shared_unit hop
set gathering_units {registers}
set apart_units {pass1 pass2}

# table ports by loop: port 0 of each table serves the even loop, port 1 the odd one
set table_ports {
    *u_table0.* 0 loop0
    *u_table0.* 1 loop1
    *u_table1.* 0 loop2
    *u_table1.* 1 loop3
}

# routing
set route_adjustments {met1 0.15 met2 0.10 met3 0.10 met4 0.10}
set antenna_margin 30
set route_global_only 0
# global routing that ends with overflow stops the flow, unless a layout's settings allow it
set route_congestion_allowed 0
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}

# routed repair
set eco_setup_margin 0.05
set eco_max_skew 0.15
set eco_test_mode_nets 0

# clock targets: SRAM clock pins against their tile's flops, port registers against their clock's mean
set port_register_spread 0.30
set tile_units {tile0 {loop0 loop1} centre {hop} tile1 {loop2 loop3}}
set macro_tiles {
    *u_table0.* tile0 *u_phase_store0.* tile0 *u_phase_store1.* tile0
    *u_freq_table.* centre *u_histogram.* centre
    *u_table1.* tile1 *u_phase_store2.* tile1 *u_phase_store3.* tile1
}
