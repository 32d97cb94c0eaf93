set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/lib/room.tcl
pad_last_stage $build/place/last_stage.txt

# each corner timed on its own extraction: the slow one on maximum RC, the fast one on minimum
proc extract_corners {folder} {
    global rc_rules
    foreach corner {slow fast} rules {max min} {
        extract_parasitics -ext_model_file $rc_rules.$rules.calibre
        write_spef $folder/$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $folder/$corner.spef
    }
}

proc report_stage {label report} {
    report_worst_slack -max -digits 3 > $report
    report_tns -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -min -digits 3 >> $report
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [format "eco: %s, worst setup slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns, total negative hold slack %.3f ns" \
        $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

file mkdir $build/eco
extract_corners $build/eco
report_stage "routed" $build/eco/timing_routed.rpt

# the fill cells make way for what the repair adds, and return behind it
remove_fillers

# routing adds skew to the long branches that the SRAM clock pins do not share, so the routed tree is evened out
repair_clock_tree -max_skew $eco_max_skew -judge_by skew \
    -extract_args "-ext_model_file $rc_rules.max.calibre" \
    -route_args "-bottom_routing_layer met1 -top_routing_layer met4"
# test_mode is a constant under the functional constraints, so its nets would be left out; sign-off holds them to the
# slew limit too, so a layout may ask for them to be repaired with the rest
if {$eco_test_mode_nets} {
    unset_case_analysis [get_ports test_mode]
}
# a layout may hold its routed nets further inside the limits than placement does
set routed_margin [expr {[info exists eco_limit_margin] ? $eco_limit_margin : $limit_margin}]
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin \
    -extract_args "-ext_model_file $rc_rules.max.calibre" \
    -design_args "-slew_margin $routed_margin -cap_margin $routed_margin" \
    -route_args "-bottom_routing_layer met1 -top_routing_layer met4"
if {$eco_test_mode_nets} {
    set_case_analysis 0 [get_ports test_mode]
}

# antennas that rerouted nets broke again, and what the router's checker still finds
set antennas [check_antennas -report_file $build/eco/antenna.rpt]
if {$antennas} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
    set antennas [check_antennas -report_file $build/eco/antenna.rpt]
}

# decoupling capacitance in every gap wide enough, plain fill in the rest
filler_placement -prefix DECAP_ [concat $decap_cells $fill_cells]
clear_padded_decaps $build/place/last_stage.txt
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/eco/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
puts "eco: $antennas nets break the antenna rules"

extract_corners $build/eco
report_stage "final" $build/final/timing.rpt
