source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

file mkdir $build/route
read_corner_libraries
read_db $build/cts/$top.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

set stage route
source flow/abiu_pca/route.tcl

save_stage route
write_verilog $build/route/$top.v
