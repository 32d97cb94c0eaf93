source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
source flow/lib/scan.tcl

set base $::env(GEAR_BASE)
set gear $::env(GEAR_BUILD)
file mkdir $gear/final $gear/eco
read_corner_libraries
read_db $base/$top.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set route_layers {-bottom_routing_layer met1 -top_routing_layer met4}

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
    return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

# pins of every signal net, to find the nets that an edit changed
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set names [lmap term [$net getITerms] {expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"}}]
        lappend names {*}[lmap term [$net getBTerms] {$term getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# length, vias and extent of every wire, to count the nets that the router changed
proc wire_shapes {} {
    set shapes [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set shapes [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

proc places {} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        dict set found [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $found
}

# wires of the nets whose pins changed, moved or took another cell's shape are taken off, for the router to lay anew
proc clear_changed {before moved} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [concat [lmap term [$net getITerms] {expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"}}] \
            [lmap term [$net getBTerms] {$term getName}]]]
        set changed [expr {![dict exists $before $name] || [dict get $before $name] ne $pins}]
        foreach term [$net getITerms] {
            if {[dict exists $moved [[$term getInst] getName]]} {
                set changed 1
            }
        }
        if {$changed} {
            lappend ::rerouted $name
            incr count
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    return $count
}

# only new and resized cells move: every other cell is locked through detailed placement
proc place_new {start} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] && [lindex [dict get $start $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # the padding of the tie cells keeps logic from them, not fill
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name] || [dict get $start $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            dict set moved $name 1
        }
    }
    return $moved
}

set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# the base as it stands
lassign [extract_corners $gear/eco] setup hold
puts [format "gear eco: base, worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]

# the decap cells are no fillers to remove_fillers, so they go with the fill and return with it
source flow/lib/room.tcl
proc clear_fill {} {
    remove_fillers
    foreach inst [$::block getInsts] {
        if {[string match *__decap_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

# in this session only the tie cells are padded, so the new cells may take the sites beside the last stage
close [open $gear/eco/padded_cells.txt w]

set start_wires [wire_shapes]
clear_fill
set start [places]
set start_pins [net_pins]
set rerouted {}
global_route -start_incremental
source eco/gear/gear_patch.tcl

# new flops start beside the neighbour whose leaf they join, new gates at the middle of their other pins
foreach inst $added {
    if {[info exists flop_neighbours([$inst getName])]} {
        $inst setLocation {*}[$flop_neighbours([$inst getName]) getLocation]
        $inst setPlacementStatus PLACED
    }
}
set waiting [lmap inst $added {expr {[$inst getPlacementStatus] eq "PLACED" ? [continue] : $inst}}]
while {[llength $waiting]} {
    set later {}
    foreach inst $waiting {
        set points {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
                    lappend points [[$other getInst] getLocation]
                }
            }
        }
        if {[llength $points]} {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        } else {
            lappend later $inst
        }
    }
    if {[llength $later] == [llength $waiting]} {
        fail "gear eco: [llength $later] new cells connect to nothing placed"
    }
    set waiting $later
}
set moved [place_new $start]
set moved_old [lmap name [dict keys $moved] {expr {[dict exists $start $name] ? $name : [continue]}}]
puts "gear eco: [llength $added] cells added, [llength $removed] removed, [llength $moved_old] existing cells moved"
check_placement -verbose

# the netlist alone, for a proof while the route runs
if {[info exists ::env(GEAR_NETLIST_ONLY)]} {
    write_verilog -remove_cells [concat $fill_cells $tap_master] $::env(GEAR_NETLIST_ONLY)
    exit
}

clear_changed $start_pins $moved
puts "gear eco: [llength [lsort -unique $rerouted]] nets to route"
global_route -end_incremental
detailed_route -output_drc $gear/eco/drc.rpt {*}$route_layers -verbose 1

# timing with the fill in place, as sign-off extracts it
set fill $fill_cells
if {[info exists decap_cells]} {
    set fill [concat $decap_cells $fill_cells]
}
proc fill_rows {} {
    filler_placement -prefix DECAP_ $::fill
    clear_padded_decaps $::gear/eco/padded_cells.txt
    filler_placement $::fill_cells
    global_connect
}
fill_rows
lassign [extract_corners $gear/eco] setup hold
puts [format "gear eco: routed, worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]

# what the change costs in setup or hold is repaired, in rounds while the extracted slack falls short; cells of the
# base may be sized, and then move, but are not moved for their own sake
for {set round 0} {$round == 0 || ($round < 3 && ($setup < $eco_setup_margin || $hold < $hold_margin))} {incr round} {
    clear_fill
    set before [places]
    set before_pins [net_pins]
    global_route -start_incremental

    # slew and load of the new nets first, while the base's cells may still make room for the buffers
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin

    # the repairs make room for their cells by moving others, so the base's cells are locked through them
    set locked [lmap inst [$block getInsts] {
        expr {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}
    }]
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_placing_again -skip_gate_cloning -skip_buffer_removal \
        -setup_margin $eco_setup_margin
    repair_timing -hold -skip_placing_again -hold_margin $hold_margin
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved [place_new $before]
    clear_changed $before_pins $moved
    global_route -end_incremental
    detailed_route -output_drc $gear/eco/drc.rpt {*}$route_layers -verbose 1
    fill_rows
    lassign [extract_corners $gear/eco] setup hold
    puts [format "gear eco: repair round %d, worst setup slack %.3f ns, worst hold slack %.3f ns" [expr {$round + 1}] $setup $hold]
}

# antennas that the router left
set antennas [check_antennas -report_file $gear/eco/antenna.rpt]
if {$antennas} {
    clear_fill
    set before [places]
    set before_pins [net_pins]
    global_route -start_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_margin
    set moved [place_new $before]
    clear_changed $before_pins $moved
    global_route -end_incremental
    detailed_route -output_drc $gear/eco/drc.rpt {*}$route_layers -verbose 1
    fill_rows
    set antennas [check_antennas -report_file $gear/eco/antenna.rpt]
}

check_placement -verbose
detailed_route -check_only -output_drc $gear/eco/drc.rpt {*}$route_layers
set violations [llength [lsearch -all [split [read [set file [open $gear/eco/drc.rpt]]] \n] {violation type*}]]
close $file

# cells and nets against the base
set final_wires [wire_shapes]
set changed_wires 0
dict for {name shape} $final_wires {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $shape} {
        incr changed_wires
    }
}
set changes [dict create added {} removed {} moved {} resized {}]
dict for {name place} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        dict lappend changes removed $name
    } elseif {[$inst getLocation] ne [lindex $place 0]} {
        dict lappend changes moved $name
    } elseif {[[$inst getMaster] getName] ne [lindex $place 1]} {
        dict lappend changes resized $name
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [lsearch -exact $fill [[$inst getMaster] getName]] < 0} {
        dict lappend changes added [$inst getName]
    }
}
set file [open $gear/eco/changes.txt w]
dict for {kind names} $changes {
    foreach name $names {
        set inst [$block findInst $name]
        puts $file "$kind $name [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]"
    }
}
close $file
lassign [lmap kind {added removed moved resized} {llength [dict get $changes $kind]}] added_count removed_count moved_count resized_count
puts "gear eco: $added_count cells added, $removed_count removed, $moved_count moved, $resized_count resized"
puts "gear eco: [llength [lsort -unique $rerouted]] nets routed anew, $changed_wires nets with other wires than the base"
puts "gear eco: $violations routing violations, $antennas nets break the antenna rules"

write_db $gear/final/$top.odb
write_def $gear/final/$top.def
write_verilog -remove_cells [concat $fill $tap_master] $gear/final/$top.v

# the chains as wired, each traced back from its scan output through the repeaters of its scan path
set chains [open $gear/final/scan_chains.txt w]
foreach {index clock} $scan_chains {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    while {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_in\[$index\]"] < 0} {
        set source [driver $net]
        if {[$source findITerm SCD] ne "NULL"} {
            set flops [linsert $flops 0 [$source getName]]
            set net [pin_net $source SCD]
        } elseif {[is_repeater $source]} {
            set net [pin_net $source A]
        } else {
            fail "gear eco: chain $index meets [$source getName]"
        }
    }
    puts $chains "chain $index $clock scan_in\[$index\] scan_out\[$index\]"
    foreach name $flops {
        puts $chains "  $name"
    }
    puts "gear eco: chain $index on $clock, [llength $flops] flops"
}
close $chains

extract_corners $gear/eco
set report $gear/final/timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "gear eco: final, worst setup slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns, total negative hold slack %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
