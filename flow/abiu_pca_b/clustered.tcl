# revision B's placement drawn to its tree, read by revision B's own stages alone; the 100 MHz grade runs the same
# tree and routing scripts without this file

# placement: the free-running flops of each clock in clusters of about 20, each flop moved towards its cluster's
# centre by 100 um for each ns of setup slack at placement over 0.3 ns, and at most 80 um, into free sites only;
# clusters drawn into solid blocks that push the logic aside cost the loops up to 0.6 ns of setup (run record r51)
set cluster_size 20
set cluster_slack 0.3
set cluster_reach 100
set cluster_move 80
set cluster_displace 0

# tree: the root's leaves built on those clusters, each still within 32 registers and 120 fF
set tree_clusters $build/place/clusters.txt

# register pins' clock slew within 0.21 ns at slow on the routed extraction, as the grade holds them: r41 stood at
# 147 ps at typical against the limit of 150 ps, with only the leaves' own outputs bounded
set tree_pin_slew 0.21

# the global routes kept for the clock power estimate
set route_keep_global 1
