# revision B's placement drawn to its tree, read by revision B's own stages alone; the 100 MHz grade runs the same
# tree and routing scripts without this file

# placement: the free-running flops of each clock in clusters of about 20, each flop moved towards its cluster's
# centre by 100 um for each ns of setup slack at placement over 0.3 ns, at most 120 um, into the nearest sites there,
# whose cells legalization then moves aside
set cluster_size 20
set cluster_slack 0.3
set cluster_reach 100
set cluster_move 120
set cluster_displace 1

# setup repaired at placement to a margin of 1.0 ns, since the cells moved aside lengthen the loops' stage paths; with
# the base's margin of 0 the first clustered layouts lost 0.3 ns on stage 4 at sign-off (run record r51)
set cluster_setup_margin 1.0

# tree: the root's leaves built on those clusters, each split where it is over 80 fF in the tree's estimate: a clkbuf_8
# holds the register pins to 0.21 ns at slow up to about 70 fF, and the estimate's 0.2 fF/um is 36% over the
# 0.147 fF/um of r40's routed leaves
set tree_clusters $build/place/clusters.txt
set tree_cluster_load 80

# the leaves on clusters at most clkbuf_8, which draws half the internal power of a clkbuf_16 (7.5 against 14.3 uW at
# typical in r40); the leaves behind the gates keep the full range, since they carry up to 120 fF
set tree_cluster_sizes {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
}

# register pins' clock slew within 0.21 ns at slow, as the grade holds them: r41 stood at 147 ps at typical against
# the limit of 150 ps, with only the leaves' own outputs bounded; the leaves are sized to it and repaired to it on the
# routed extraction
set tree_leaf_slew 0.21
set tree_pin_slew 0.21

# each level's cells sized down to the delay that its strongest size reaches at 97% of the level, not 90%: the mended
# RTL's tree drew 8.60 mW in sign-off against the goal of 8.56 mW, 6.9 mW of it in the clkbuf_8 leaves and clkbuf_16
# branches. Leaves of 90 fF in place of 80 fF gave the tree one more level and lost 0.5 ns of setup slack.
set tree_balance_share 0.97

# routed repair aims at revision B's setup goal of +0.5 ns at ss: with the base's margin of 0.05 ns the mended RTL's
# layout signed off at +0.41 ns
set eco_setup_margin 0.60

# the global routes kept for the clock power estimate
set route_keep_global 1
