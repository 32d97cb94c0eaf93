source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
source flow/abiu_pca_b/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
source flow/abiu_pca_b/tree.tcl

file mkdir $build/route
read_corner_libraries
read_db $build/cts/$top.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/lib/room.tcl
pad_last_stage $build/place/last_stage.txt
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 100 -congestion_report_file $build/route/congestion.rpt -verbose

# the trees balanced again on their global routes, which foretell the routed loads better than the placement did
estimate_parasitics -global_routing
report_arrivals clk_core
balance_tree clk_core
balance_tree clk_reg
trim_macro_leaves clk_core
if {[info exists tree_loop_window]} {
    trim_loop_leaves clk_core $tree_loop_window
}
report_arrivals clk_core
report_arrivals clk_reg
foreach clock {clk_core clk_reg} {
    set_dont_touch [get_cells [list ${clock}_pin* ${clock}_root*]]
}
detailed_placement
global_route -start_incremental
global_route -end_incremental

# setup and hold on the global routes, as in the base
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

set report $build/route/timing_global.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
puts "route: global routes, worst setup slack [format %.3f [sta::worst_slack -max]] ns, total negative slack [format %.3f [sta::total_negative_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"

# the global routes kept for the clock power estimate, where revision B's own settings ask for them
if {[info exists route_keep_global]} {
    write_guides $build/route/global.guide
    write_db $build/route/global.odb
}

detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage route
write_verilog $build/route/$top.v
