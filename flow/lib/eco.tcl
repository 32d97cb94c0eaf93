source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

file mkdir $build/final
read_corner_libraries
read_db $build/route/$top.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

set stage eco
source flow/abiu_pca/eco.tcl

save_stage final
write_verilog $build/final/$top.v
