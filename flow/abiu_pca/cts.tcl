set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/lib/room.tcl
pad_last_stage $build/place/last_stage.txt
set block [ord::get_db_block]

# region boxes of the floorplan, for the places of the roots
set region_boxes [dict create]
set file [open $build/floorplan/regions.txt]
while {[gets $file line] >= 0} {
    lassign $line name x0 y0 x1 y1
    dict lappend region_boxes $name [list $x0 $y0 $x1 $y1]
}
close $file

proc port_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a clock enters at its pin in the south gap, is buffered beside the pin and driven to its root, from which the tree
# is built; the SRAM clock pins stay on the root net and so are sinks of the same tree
proc plant_clock {clock x y} {
    global cts_root_buffer cts_pin_buffer core_y0
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name ${clock}_root -net_name ${clock}_root
    lassign [port_location $clock] pin_x pin_y
    insert_buffer -buffer_cell $cts_pin_buffer -net [$net getName] -location [list $pin_x [expr {$core_y0 + 12.0}]] \
        -buffer_name ${clock}_pin -net_name ${clock}_pin
    set pin_buffer [[lindex [$net getITerms] 0] getInst]
    set pin_net [[$pin_buffer findITerm X] getNet]
    foreach iterm [$pin_net getITerms] {
        if {[$iterm isInputSignal]} {
            set root [$iterm getInst]
        }
    }
    set root_net [[$root findITerm X] getNet]

    # legal, then held in place and size, since the tree builder would otherwise take both into its tree and move them
    detailed_placement
    foreach inst [list $pin_buffer $root] {
        $inst setPlacementStatus FIRM
        set_dont_touch [get_cells [$inst getName]]
    }
    puts [format "cts: %s enters at %.0f %.0f um, root %s at %.0f %.0f um drives %d pins" $clock $pin_x $pin_y \
        [$root getName] $x $y [llength [$root_net getITerms]]]
    return $root_net
}

set core [$block getCoreArea]
set core_y0 [microns [$core yMin]]

# clk_core: the root in the centre of the loop band, which is the hop logic's box
lassign [lindex [dict get $region_boxes hop] 0] x0 y0 x1 y1
set core_root [plant_clock clk_core [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]

# clk_reg: the root at the centre of its registers, in the register gap
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [[[$block findBTerm clk_reg] getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
    incr count
}
set reg_root [plant_clock clk_reg [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]
detailed_placement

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
