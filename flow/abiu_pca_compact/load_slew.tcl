source flow/abiu_pca/load_slew.tcl

# the slew step of the derivative's own final stage has already buffered its nets, so this one takes only pins over
# the sign-off's limit
set eco_load_slew_limit 0.75

# the adder's output gate into u_stats.g_channel[0].sum[38] one size up: the first sign-off on the mended netlist
# read +0.49975 ns there against the derivative's goal of +0.5 ns, at the end of a ripple-carry chain of seven fa_2,
# and the next endpoint +0.607 ns
set eco_resize {_46423_ sky130_fd_sc_hd__a22o_2}
