# settings of the 100 MHz grade over the base and revision B

# clock tree: each table port's clock pin against its loop's sine and cosine registers; never later than revision B's
# routed tree had it (run record r41, the worst table port at each corner), and at most 0.10 ns early, the planned
# offset that stage 2 may take from stage 1
set table_clock_late {slow 0.139 typical 0.076 fast 0.042}
set table_clock_early 0.10
