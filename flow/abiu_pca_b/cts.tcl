source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
source flow/abiu_pca_b/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
source flow/abiu_pca_b/tree.tcl

file mkdir $build/cts
read_corner_libraries
read_db $build/place/$top.odb
read_constraints $::env(FUNC_SDC)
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

# a clock enters at its pin in the south gap, is buffered beside the pin and driven to its root
proc plant_clock {clock x y} {
    global cts_root_buffer cts_pin_buffer core_y0
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name ${clock}_root -net_name ${clock}_root
    set bterm [[ord::get_db_block] findBTerm $clock]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    insert_buffer -buffer_cell $cts_pin_buffer -net [$net getName] -location [list $pin_x [expr {$core_y0 + 12.0}]] \
        -buffer_name ${clock}_pin -net_name ${clock}_pin
    set pin_buffer [[lindex [$net getITerms] 0] getInst]
    set pin_net [[$pin_buffer findITerm X] getNet]
    foreach iterm [$pin_net getITerms] {
        if {[$iterm isInputSignal]} {
            set root [$iterm getInst]
        }
    }
    detailed_placement
    foreach inst [list $pin_buffer $root] {
        $inst setPlacementStatus FIRM
        set_dont_touch [get_cells [$inst getName]]
    }
    puts [format "tree: %s enters at %.0f um, root %s at %.0f %.0f um" $clock $pin_x [$root getName] $x $y]
    return [[$root findITerm X] getNet]
}

set core_y0 [microns [[$block getCoreArea] yMin]]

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

build_planned_tree clk_core $core_root
build_planned_tree clk_reg $reg_root
detailed_placement
set_propagated_clock [all_clocks]

# port budgets now count from the mean arrival at the port registers, so the SDC is read again behind the tree
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

estimate_parasitics -placement
report_arrivals clk_core
report_arrivals clk_reg
balance_tree clk_core
balance_tree clk_reg
trim_macro_leaves clk_core
report_arrivals clk_core
report_arrivals clk_reg

# the gates' enables reach their copies; the trees are held meanwhile, since their loads are set by the plan
set held_cells {}
set held_nets {}
foreach clock {clk_core clk_reg} {
    lassign [tree_objects $clock] cells nets
    lappend held_cells {*}[lmap inst $cells {$inst getName}]
    lappend held_nets {*}[lmap net $nets {$net getName}]
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
estimate_parasitics -placement
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
foreach clock {clk_core clk_reg} {
    set_dont_touch [get_cells [list ${clock}_pin* ${clock}_root*]]
}
detailed_placement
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

save_stage cts
write_verilog $build/cts/$top.v
