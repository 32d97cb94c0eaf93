source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

read_libraries
read_verilog $build/synth/$top.v
link_design $top
read_constraints $::env(FUNC_SDC)

set stage floorplan
source flow/abiu_pca/floorplan.tcl
source flow/abiu_pca/scan.tcl
source flow/abiu_pca/pdn.tcl

save_stage floorplan
