# the compact derivative's floorplan stage: its own floorplan, then the base's scan flops and power grid
source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
source flow/abiu_pca_compact/settings.tcl
if {[info exists ::env(FLOOR_CASE)]} {
    source $::env(FLOOR_CASE)
}

file mkdir $build/floorplan
read_libraries
read_verilog $build/synth/$top.v
link_design $top
read_constraints $::env(FUNC_SDC)

set stage floorplan
source flow/abiu_pca_compact/floorplan.tcl
source flow/abiu_pca/scan.tcl
source flow/abiu_pca/pdn.tcl

save_stage floorplan
