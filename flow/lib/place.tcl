source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

file mkdir $build/place
read_libraries
read_db $build/floorplan/$top.odb
read_constraints $::env(FUNC_SDC)

set stage place
source flow/abiu_pca/place.tcl

save_stage place
write_verilog $build/place/$top.v
