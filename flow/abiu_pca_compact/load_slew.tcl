source flow/abiu_pca/load_slew.tcl

# the slew step of the derivative's own final stage has already buffered its nets, so this one takes only pins over
# the sign-off's limit
set eco_load_slew_limit 0.75

# the capture register u_stats.g_channel[0].sum[38] clocked through a clkbuf_1 of its own: the first sign-off on the
# mended netlist read +0.49975 ns there against the derivative's goal of +0.5 ns, at the end of a ripple-carry chain of
# seven fa_2, with the next endpoint at +0.607 ns; the register's own outputs have 2.7 ns of setup slack and its input
# 1.26 ns of hold slack at slow. Sizing its leaf down to clkbuf_1 instead took the leaf's four registers to 0.22 ns of
# clock slew at typical, over the 150 ps limit, and the adder's output gate a22o_1 sized up made the path slower.
#
# Two SRAM clock pins of the centre, which the tree brings 0.240 and 0.192 ns ahead of their tile's mean flop arrival
# at slow (0.104 and 0.083 ns at typical, 0.065 and 0.059 ns at fast), outside the 150 ps window of the clock report,
# get a clkbuf_2 each; their read data had at least 1.7 ns of setup slack and their inputs 1.24 ns of hold slack at
# slow.
set eco_clock_delays {
    {u_stats.g_channel[0].sum[38]$_DFFE_PP0P_/CLK} sky130_fd_sc_hd__clkbuf_1
    u_freq_table.u_sram/clk1 sky130_fd_sc_hd__clkbuf_2
    u_histogram.u_sram/clk0 sky130_fd_sc_hd__clkbuf_2
}
