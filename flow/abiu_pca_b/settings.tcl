# clock trees of revision B, built to the plan in the integration notes (Clock tree, revision B)
set cts_pin_buffer sky130_fd_sc_hd__clkbuf_16

# leaves: up to 32 registers on at most 120 fF, for 150 ps at the register pins at typical
set tree_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set tree_small_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set tree_small_leaf_size 0
set tree_leaf_size 32
set tree_leaf_load 120

# each gate and its copies drive at most 6 leaves on 90 fF
set tree_gate_cell sky130_fd_sc_hd__sdlclkp_4
set tree_gate_size 6
set tree_gate_load 90

# branches: the level over the free-running leaves on 250 fF, the levels above on 400 fF
set tree_branch_buffer sky130_fd_sc_hd__clkbuf_16
set tree_branch_size 8
set tree_branch_load 250
set tree_upper_load 400

# the root and its copies on the trunk, in the centre of the loop band
set tree_roots 2
set tree_root_size 6
set tree_root_load 400

# estimate of clock wire, met3 in the placement estimate
set tree_wire_cap 0.2
