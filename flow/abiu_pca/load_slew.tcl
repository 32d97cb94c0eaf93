# settings of the load slew step (flow/abiu_pca/load_slew_eco.tcl) of the gear revision, revision B and the 100 MHz
# grade: a buffer of this cell at each load pin over this slew at slow on the sign-off's extraction. Their first
# sign-offs read 0.771 and 0.760 ns on one long net each, which the routed repair had left inside its limit on its own
# extraction.
set eco_load_slew_limit 0.70
set eco_load_buffer sky130_fd_sc_hd__buf_4

# loads on more than one span of wire get repeaters along it instead: on the mended RTL a buffer at the load of the
# gear revision's 1,820 um net from loop 0 round the SRAMs to the south margin still read 0.775 ns at its input, and
# the grade's tree had a root copy driving a branch 1,160 um away at 0.848 ns
set eco_repeater_span 600
set eco_repeater sky130_fd_sc_hd__buf_8
set eco_clock_repeater sky130_fd_sc_hd__clkbuf_16

# a clock net gets a repeater only past a longer span, since each one delays the registers under it: with a repeater
# every 600 um the grade's root copy took four and its hold slack fell to -0.023 ns on the router's extraction; a
# shorter clock net over the limit is left to sign-off
set eco_clock_repeater_span 1300
