# settings of the load slew step (flow/abiu_pca/load_slew_eco.tcl) of the gear revision and revision B: a buffer of this
# cell at each load pin over this slew at slow on the sign-off's extraction. Their first sign-offs read 0.771 and
# 0.760 ns on one long net each, which the routed repair had left inside its limit on its own extraction.
set eco_load_slew_limit 0.70
set eco_load_buffer sky130_fd_sc_hd__buf_4
