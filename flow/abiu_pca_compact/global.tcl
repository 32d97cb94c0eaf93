# a floorplan judged at global route, before any detailed routing: the placed and tree-built database of the
# derivative routed globally with the route stage's settings, its overflow by layer in the log, its congestion report
# and timing on the global routes in this build folder
source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
source $::env(FLOW_SETTINGS)
set route_global_only 1

file mkdir $build/route
read_corner_libraries
read_db $::env(COMPACT_GLOBAL_FROM)/cts/$top.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

set stage route
source flow/abiu_pca/route.tcl
puts "global: congestion report $build/route/congestion.rpt"

# the worst setup paths on the global routes
report_checks -path_delay max -path_group clk_core -group_path_count 30 -endpoint_path_count 1 -format end -digits 3 \
    > $build/route/worst_endpoints.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 3 -format full_clock_expanded -fields {cap fanout} \
    -digits 3 > $build/route/worst_paths.rpt
