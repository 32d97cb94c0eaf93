source flow/abiu_pca/load_slew.tcl

# the four capture registers under revision B's setup goal of +0.5 ns on its sign-off of the mended RTL (run record
# r56), each clocked through a clkbuf_1 of its own: three statistics sums at the end of their ripple-carry chains
# (+0.425, +0.446 and +0.458 ns) and loop 1's offset (+0.441 ns); the next endpoint has more than +0.5 ns, each
# register's own outputs keep at least 1.5 ns of setup slack and its input at least 1.28 ns of hold slack at slow
set eco_clock_delays {
    {u_stats.g_channel[1].sum[38]$_DFFE_PP0P_/CLK} sky130_fd_sc_hd__clkbuf_1
    {u_loop1.offset[26]$_DFF_PP0_/CLK} sky130_fd_sc_hd__clkbuf_1
    {u_stats.g_channel[1].sum[46]$_DFFE_PP0P_/CLK} sky130_fd_sc_hd__clkbuf_1
    {u_stats.g_channel[3].sum[38]$_DFFE_PP0P_/CLK} sky130_fd_sc_hd__clkbuf_1
}
