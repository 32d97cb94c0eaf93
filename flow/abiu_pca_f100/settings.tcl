# settings of the 100 MHz grade over the base and revision B

# clock tree: each table port's clock pin against its loop's sine and cosine registers; never later than revision B's
# routed tree had it (run record r41, the worst table port at each corner), and at most 0.10 ns early, the planned
# offset that stage 2 may take from stage 1
set table_clock_late {slow 0.139 typical 0.076 fast 0.042}
set table_clock_early 0.10

# the leaves of the four loops trimmed to within 75 ps of the loops' mean arrival, on the global routes and again on
# the routed extraction, so that a loop's stage paths lose at most 0.15 ns to their clock
set tree_loop_window 0.075

# routing: the gcell edges over their adjusted capacity after the first layouts' repair were horizontal, each over by
# one track, and the detailed router left them without a violation; met3 holds back 5% in place of 10%
set route_adjustments {met1 0.15 met2 0.10 met3 0.05 met4 0.10}

# each SRAM clock pin's leaf stands beside the branches over the registers' leaves: in the first layouts the
# histogram's pins came 0.16 to 0.23 ns after the centre's registers on their fastest leaf, which only a delay fixes
set tree_macro_high 1

# on the routed extraction every leaf is sized up until the slew at the register pins that it drives is within
# 0.21 ns at slow, and a register far from the rest of its leaf gets a leaf of its own: the grade's first sign-off
# found 184 ps at typical on 22 register pins against the limit of 150 ps, where the cells met revision B's 0.24 ns
# at their own outputs, and its second 154 ps on one pin that the router's extraction had at 0.219 ns at slow
set tree_pin_slew 0.21

# port registers against their mean: the grade is held to the sign-off's window of 500 ps with macros, as its
# targets state, where the base held itself to 300 ps
set port_register_spread 0.50

# SRAM leaves may take 0.40 ns of slew at slow, under the 0.5 ns to which the flow drives every SRAM input (make
# sram-slew), so that a pin that routing made early can be slowed by its leaf: the register leaves' 0.24 ns left
# one SRAM clock pin 0.27 ns ahead of its tile on the fastest leaf size
set tree_macro_slew 0.40
