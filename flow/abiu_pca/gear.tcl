# the gear revision's settings over the base's
# the routed repair holds slew and load 20% inside their limits, since the sign-off read 0.771 ns at slow on a long
# net from a loop to its phase store that the repair, at 10% on its own extraction, had left inside the limit
set eco_limit_margin 20
