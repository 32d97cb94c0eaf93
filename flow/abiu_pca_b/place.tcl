source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
source flow/abiu_pca_b/settings.tcl
source $::env(FLOW_SETTINGS)
source flow/abiu_pca_b/tree.tcl

file mkdir $build/place
read_corner_libraries
read_db $::env(PLACE_START)
read_constraints $::env(FUNC_SDC)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/lib/room.tcl
pad_last_stage $build/place/last_stage.txt
set block [ord::get_db_block]

proc worst_slack_of {inst} {
    set slack Inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] in {CLK SCE}} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

proc spread_of {points} {
    set length 0
    foreach group $points {
        incr length [spanning_length $group]
    }
    return [microns $length]
}

estimate_parasitics -placement
set start_setup [sta::worst_slack -max]
puts [format "place: the base's placement, worst setup slack %.3f ns, total negative slack %.3f ns" $start_setup \
    [sta::total_negative_slack -max]]

# clusters of the free-running flops of each clock, by count alone, since the flops are drawn together afterwards
set clusters {}
foreach clock {clk_core clk_reg} {
    set flops {}
    foreach sink [net_sinks [[$block findBTerm $clock] getNet]] {
        set inst [[lindex $sink 0] getInst]
        if {[is_clock_gate $inst] || [[$inst getMaster] isBlock]} continue
        lappend flops $sink
    }
    foreach group [split_groups $flops $cluster_size 1e12] {
        lappend clusters [list $clock $group]
    }
}

# free stretches of each row: the taps, macros and spares stay where they are, and so does every other cell unless
# cluster_displace lets the flops take its place and legalization move it aside
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
proc take {y x0 x1 {owner ""}} {
    global taken
    dict lappend taken $y [list $x0 $x1 $owner]
}
proc release {y owner} {
    global taken
    set kept {}
    foreach interval [dict get $taken $y] {
        if {[lindex $interval 2] ne $owner} {
            lappend kept $interval
        }
    }
    dict set taken $y $kept
}
proc take_box {box} {
    global rows
    dict for {y segments} $rows {
        if {$y >= [$box yMax] || $y + [dbu 2.72] <= [$box yMin]} continue
        take $y [$box xMin] [$box xMax]
    }
}
set row_height [dbu 2.72]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        take_box $box
    } elseif {!$cluster_displace || [$inst getPlacementStatus] in {FIRM LOCKED FIXED} || [string match spare_* [$inst getName]]} {
        take [$box yMin] [$box xMin] [$box xMax] [$inst getName]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] in {0 100}} {
        take_box [$blockage getBBox]
    }
}

# the free place of a given width nearest to a point, vertical distance counted at 0.7, since the flops of a leaf
# stacked in rows are closer on its clock wire than side by side between the taps
proc nearest_place {width x y reach_x reach_y} {
    global rows taken row_height
    set best ""
    set best_cost Inf
    dict for {row_y segments} $rows {
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$dy > $reach_y || 0.7 * $dy >= $best_cost} continue
        set busy [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
        foreach segment $segments {
            lassign $segment start end site orient
            set from $start
            foreach interval [concat $busy [list [list $end $end]]] {
                lassign $interval x0 x1
                set gap_end [expr {min($x0, $end)}]
                if {$gap_end - $from >= $width} {
                    set want [expr {max($from, min($gap_end - $width, round($x - $width / 2.0)))}]
                    set want [expr {$start + (($want - $start + $site - 1) / $site) * $site}]
                    if {$want + $width <= $gap_end} {
                        set cost [expr {abs($want + $width / 2.0 - $x) + 0.7 * $dy}]
                        if {abs($want + $width / 2.0 - $x) <= $reach_x && $cost < $best_cost} {
                            set best_cost $cost
                            set best [list $want $row_y $orient]
                        }
                    }
                }
                set from [expr {max($from, $x1)}]
                if {$from >= $end} break
            }
        }
    }
    return $best
}

# each flop moved towards its cluster's centre, as far as its setup slack at placement allows, to the nearest free
# place there
set before {}
set moved {}
set distances {}
foreach cluster $clusters {
    lassign $cluster clock group
    lappend before $group
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set order [lsort -real -index 0 [lmap sink $group {
        list [expr {abs([lindex $sink 1] - $centre_x) + abs([lindex $sink 2] - $centre_y)}] $sink
    }]]
    foreach entry $order {
        lassign $entry distance sink
        set inst [[lindex $sink 0] getInst]
        if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        set reach [expr {min($cluster_move, ([worst_slack_of $inst] - $cluster_slack) * $cluster_reach)}]
        if {$reach <= 0 || $distance < [dbu 1]} continue
        set share [expr {min(1.0, [dbu $reach] / $distance)}]
        set x [expr {[lindex $sink 1] + ($centre_x - [lindex $sink 1]) * $share}]
        set y [expr {[lindex $sink 2] + ($centre_y - [lindex $sink 2]) * $share}]
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set place [nearest_place $width $x $y [dbu 20] [dbu 12]]
        if {$place eq ""} continue
        lassign $place new_x new_y orient
        lassign [$inst getLocation] old_x old_y
        set step [expr {abs($new_x - [$box xMin]) + abs($new_y - [$box yMin])}]
        if {$step > [dbu [expr {$reach + 10}]]} continue
        release [$box yMin] [$inst getName]
        $inst setOrient $orient
        $inst setLocation $new_x $new_y
        take $new_y $new_x [expr {$new_x + $width}] [$inst getName]
        if {$cluster_displace} {
            $inst setPlacementStatus FIRM
        }
        lappend moved $inst
        lappend distances [microns $step]
    }
}
detailed_placement
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the clusters as legalized
set after {}
set file [open $build/place/clusters.txt w]
set index 0
foreach cluster $clusters {
    lassign $cluster clock group
    incr index
    set points {}
    foreach sink $group {
        set iterm [lindex $sink 0]
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y 0]
        puts $file "$clock $index [[$iterm getInst] getName]"
    }
    lappend after $points
}
close $file
set distances [lsort -real $distances]
puts [format "place: %d clusters of the free-running flops, %d flops drawn in, %.1f um at the median, %.1f um at most" \
    [llength $clusters] [llength $moved] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
puts [format "place: the clusters' spanning wire from %.1f mm to %.1f mm" [expr {[spread_of $before] / 1000}] \
    [expr {[spread_of $after] / 1000}]]

# slew, load and fan-out on the nets that the moves stretched, the reset's among them, then setup repair to a margin
# that covers what the tree and routing take from the loops' paths
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $cluster_setup_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set report $build/place/timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
puts [format "place: worst setup slack %.3f ns, total negative slack %.3f ns, base %.3f ns" [sta::worst_slack -max] \
    [sta::total_negative_slack -max] $start_setup]

save_stage place
write_verilog $build/place/$top.v
