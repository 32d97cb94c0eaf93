# strobe
# an input group on a port that the block does not have, for the input hold report's failing case
set_input_delay -clock clk_core -max 6.0 [get_ports raw_in_strobe]
set_input_delay -clock clk_core -min 0.0 [get_ports raw_in_strobe]
