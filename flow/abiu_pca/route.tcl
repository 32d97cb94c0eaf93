set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/lib/room.tcl
pad_last_stage $build/place/last_stage.txt
set_routing_layers -signal $signal_layers -clock $clock_layers

# capacity held back for the detailed router, most on met1 and met2, where the cells' pins are reached
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route {*}[expr {$route_congestion_allowed ? "-allow_congestion" : ""}] -congestion_iterations 100 -congestion_report_file $build/route/congestion.rpt -verbose

# setup and hold on the global routes
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# the SRAM pins carry a gate area in the flow's copy of their LEF, so their nets are repaired too
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

set report $build/route/timing_global.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
puts "route: global routes, worst setup slack [format %.3f [sta::worst_slack -max]] ns, total negative slack [format %.3f [sta::total_negative_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"

if {$route_global_only} {
    return
}

detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# fill after routing: the fill cells carry only their rails
filler_placement $fill_cells
global_connect
check_placement -verbose
