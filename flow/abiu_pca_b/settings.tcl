# clock trees of revision B, built to the plan in the integration notes (Clock tree, revision B)
set cts_pin_buffer sky130_fd_sc_hd__clkbuf_16

# leaves: up to 32 registers on at most 120 fF, for 150 ps at the register pins at typical
set tree_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set tree_leaf_size 32
set tree_leaf_load 120

# each gate and its copies drive at most 4 branches on 120 fF
set tree_gate_cell sky130_fd_sc_hd__sdlclkp_4
set tree_gate_size 4
set tree_gate_load 120

# branches: the level over the free-running leaves on 250 fF, the levels above on 400 fF
set tree_branch_buffer sky130_fd_sc_hd__clkbuf_16
set tree_branch_size 8
set tree_branch_load 250
set tree_upper_load 400

# the root and up to three copies beside it on the trunk, in the centre of the loop band
set tree_roots 4
set tree_root_size 6
set tree_root_load 400

# estimate of clock wire, met3 in the placement estimate
set tree_wire_cap 0.2

# balance: each level's cells sized down to the delay that the strongest size reaches at this share of the level,
# leaves within 0.24 ns of slew at slow (150 ps at typical), branches within 0.5 ns
set tree_buffer_sizes {
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set tree_leaf_sizes {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
}
set tree_gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set tree_balance_share 0.9
set tree_leaf_slew 0.24
set tree_branch_slew 0.5

# SRAM clock pins: each on a leaf of its own, sized to the registers' mean arrival, with one more cell ahead where the
# leaf alone leaves the pin over 75 ps early
set tree_macro_window 0.075
set tree_macro_delays {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_1
}

# port registers: leaves over 150 ps from the port registers' mean are trimmed after routing
set tree_port_window 0.15
