source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

file mkdir $build/cts
read_corner_libraries
read_db $build/place/$top.odb
read_constraints $::env(FUNC_SDC)

set stage cts
source flow/abiu_pca/cts.tcl

save_stage cts
write_verilog $build/cts/$top.v
