set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# one tree for each clock, from clkbuf cells
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# port budgets now count from the mean arrival at the port registers, so the SDC is read again behind the tree
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# timing behind the tree, at both corners
estimate_parasitics -placement
set report $build/cts/timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_design_area >> $report
puts "cts: worst setup slack [format %.3f [sta::worst_slack -max]] ns, total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
puts "cts: worst hold slack [format %.3f [sta::worst_slack -min]] ns, total negative slack [format %.3f [sta::total_negative_slack -min]] ns"

# SRAM clock pins against the mean arrival at the flops of their clock, at the slow corner
proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}
set latencies [dict get [::clock_arrival::sinks clk_core] slow]
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
puts [format "cts: mean flop clock arrival %.3f ns at the slow corner" $mean]
foreach macro [macros] {
    foreach name {clk0 clk1} {
        set time [rise_arrival [get_pins [$macro getName]/$name] slow]
        if {$time eq ""} continue
        set offset [expr {$time - $mean}]
        puts [format "cts: %s/%s %+.3f ns from the mean%s" [$macro getName] $name $offset \
            [expr {abs($offset) > $sram_clock_window ? ", outside the window" : ""}]]
    }
}
