source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
source flow/lib/scan.tcl

set gear $::env(GEAR_BUILD)
file mkdir $gear/final $gear/eco
read_corner_libraries
read_db $build/final/$top.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $::env(GEAR_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix gear_eco_

# start places, to count what the ECO moved
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}
set start_count [llength [$block getInsts]]

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        dict set ::touched [$net getName] $net
    }
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    touch $net
    return $net
}

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        fail "gear eco: [$inst getName] has no pin $pin"
    }
    touch [$term getNet]
    $term disconnect
    $term connect $net
    touch $net
}

proc existing_net {inst_name pin} {
    if {$inst_name eq ""} {
        set bterm [$::block findBTerm $pin]
        if {$bterm eq "NULL"} {
            fail "gear eco: no port $pin"
        }
        return [$bterm getNet]
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "gear eco: no instance $inst_name in the routed database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "gear eco: $inst_name/$pin is not connected"
    }
    return $net
}

# new registers, as scan flops
set nets [dict create]
set new_insts {}
foreach flop $gear_flops {
    lassign $flop name master connections
    set inst [odb::dbInst_create $block [scan_twin $master] $name]
    lappend new_insts $inst
    dict set nets [dict get $connections Q] [new_net [dict get $connections Q]]
}

# leaves of the copied cones: nets of registers, ports and macros that both netlists share
foreach leaf $gear_leaves {
    lassign $leaf net_name inst_name pin
    if {![dict exists $nets $net_name]} {
        set net [existing_net $inst_name $pin]
        touch $net
        dict set nets $net_name $net
    }
}

proc mapped {net_name} {
    if {![dict exists $::nets $net_name]} {
        dict set ::nets $net_name [new_net $::prefix$net_name]
    }
    return [dict get $::nets $net_name]
}

# the copied gates
foreach cell $gear_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$name]
    lappend new_insts $inst
    foreach {pin net_name} $connections {
        connect $inst $pin [mapped $net_name]
    }
}
foreach flop $gear_flops {
    lassign $flop name master connections
    set inst [$block findInst $name]
    foreach {pin net_name} $connections {
        if {$pin ne "CLK"} {
            connect $inst $pin [mapped $net_name]
        }
    }
}

# changed registers take their next state from the copied cones
foreach endpoint $gear_endpoints {
    lassign $endpoint name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "gear eco: no register $name"
    }
    connect $inst $pin [mapped $net_name]
}

# gear select in each loop's stage 5: the proportional term, or four times it while the counter runs
set count_nets {}
foreach bit {0 1 2 3} {
    lappend count_nets [dict get $nets [format {gear_count\[%d\]} $bit]]
}
set count_low [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__or4_1] ${prefix}count_low]
lappend new_insts $count_low
foreach pin {A B C D} net $count_nets {
    connect $count_low $pin $net
}
set count_low_net [new_net ${prefix}count_low]
connect $count_low X $count_low_net

# loads of a register output apart from the chain: a buffer that also feeds the chain is looked through
proc buffer_output {inst} {
    if {![string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]} {
        return ""
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return ""
}
proc feeds_chain {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SCD"} {
            return 1
        }
        set out [buffer_output [$term getInst]]
        if {[$term isInputSignal] && $out ne "" && $out ne "NULL" && [feeds_chain $out]} {
            return 1
        }
    }
    return 0
}
proc functional_loads {net driver} {
    set loads {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {$inst eq $driver || ![$term isInputSignal] || [[$term getMTerm] getName] eq "SCD"
            || [string match sky130_fd_sc_hd__diode* [[$inst getMaster] getName]]} {
            continue
        }
        set out [buffer_output $inst]
        if {$out ne "" && $out ne "NULL" && [feeds_chain $out]} {
            lappend loads {*}[functional_loads $out $inst]
        } else {
            lappend loads $term
        }
    }
    return $loads
}

set selects 0
foreach loop {u_loop0 u_loop1 u_loop2 channel3.u_loop3} {
    set running [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__or2_4] ${prefix}$loop.gear]
    lappend new_insts $running
    connect $running A $count_low_net
    connect $running B [dict get $nets {gear_count\[4\]}]
    set gear_net [new_net ${prefix}$loop.gear]
    connect $running X $gear_net

    array unset terms
    for {set bit 0} {$bit < 32} {incr bit} {
        set flop [$block findInst [format {%s.proportional\[%d\]$_DFF_P_} $loop $bit]]
        if {$flop eq "NULL"} {
            fail "gear eco: no register $loop.proportional\[$bit\]"
        }
        set q($bit) [[$flop findITerm Q] getNet]
        set terms($bit) [functional_loads $q($bit) $flop]
        if {[llength [$q($bit) getBTerms]]} {
            fail "gear eco: $loop.proportional\[$bit\] drives a port"
        }
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        set select_net [new_net [format {%s%s.proportional_gear\[%d\]} $prefix $loop $bit]]
        if {$bit < 2} {
            set select [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2b_1] [format {%s%s.select\[%d\]} $prefix $loop $bit]]
            connect $select A_N $gear_net
            connect $select B $q($bit)
        } else {
            set select [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__mux2_1] [format {%s%s.select\[%d\]} $prefix $loop $bit]]
            connect $select A0 $q($bit)
            connect $select A1 $q([expr {$bit - 2}])
            connect $select S $gear_net
        }
        connect $select X $select_net
        lappend new_insts $select
        foreach term $terms($bit) {
            set load [$term getInst]
            set pin [[$term getMTerm] getName]
            connect $load $pin $select_net
        }
        incr selects
    }
}
puts "gear eco: $selects selects in the loops, [llength $gear_cells] gates copied, [llength $gear_flops] registers added"

# gates left without loads, and the diodes on their nets
proc loaded {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![string match sky130_fd_sc_hd__diode* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set swept 0
set removed {}
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {sky130_fd_sc_hd__(s?df|s?dl|dlclkp|sdlclkp|conb|diode|tap|fill|decap)} [$master getName]]} {
            continue
        }
        set outputs 0
        set live 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                incr outputs
                set net [$term getNet]
                if {$net ne "NULL" && [loaded $net]} {
                    set live 1
                }
            }
        }
        if {$outputs && !$live} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} {
        break
    }
    foreach inst $dead {
        foreach term [$inst getITerms] {
            touch [$term getNet]
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
    }
}
set diodes 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    set driven 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driven 1
        }
    }
    if {!$driven && ![llength [$net getBTerms]]} {
        foreach term [$net getITerms] {
            lappend removed [[$term getInst] getName]
            odb::dbInst_destroy [$term getInst]
            incr diodes
        }
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
set removed_names [dict create]
foreach name $removed {
    dict set removed_names $name 1
}
set new_insts [lmap inst $new_insts {expr {[dict exists $removed_names [$inst getName]] ? [continue] : $inst}}]
puts "gear eco: $swept gates swept, $diodes diodes removed"

# new cells start at the centre of what they connect to
proc neighbour_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE" && [$peer getPlacementStatus] ne "UNPLACED"} {
                lassign [$peer getLocation] px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set waiting $new_insts
for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
    set later {}
    foreach inst $waiting {
        set centre [neighbour_centre $inst]
        if {$centre eq {}} {
            lappend later $inst
        } else {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
    set waiting $later
}
if {[llength $waiting]} {
    fail "gear eco: [llength $waiting] new cells connect to nothing placed"
}

# clock leaves: the nearest register that shares the new register's leaf in the new netlist
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach flop $gear_flops {
    lassign $flop name master connections references
    set inst [$block findInst $name]
    set best ""
    foreach reference $references {
        set other [$block findInst $reference]
        if {$other ne "NULL" && ($best eq "" || [distance $inst $other] < [distance $inst $best])} {
            set best $other
        }
    }
    if {$best eq ""} {
        fail "gear eco: no clock leaf for $name"
    }
    connect $inst CLK [[$best findITerm CLK] getNet]

    # scan: behind the nearest flop of the same leaf's domain whose output feeds a chain directly
    set link ""
    set best_distance 0
    foreach reference $references {
        set other [$block findInst $reference]
        if {$other eq "NULL" || [$other findITerm SCD] eq "NULL"} {
            continue
        }
        foreach term [[[$other findITerm Q] getNet] getITerms] {
            if {[[$term getMTerm] getName] eq "SCD" && ($link eq "" || [distance $inst $other] < $best_distance)} {
                set link [list $other $term]
                set best_distance [distance $inst $other]
            }
        }
    }
    if {$link eq ""} {
        fail "gear eco: no chain near $name"
    }
    lassign $link previous next_scan
    set previous_q [[$previous findITerm Q] getNet]
    set next_inst [$next_scan getInst]
    connect $next_inst SCD [[$inst findITerm Q] getNet]
    connect $inst SCD $previous_q
    connect $inst SCE [[$previous findITerm SCE] getNet]
    puts "gear eco: $name on the clock of [$best getName], in the chain after [$previous getName]"
}

# only the new cells move: every other cell is locked through detailed placement
set statuses [dict create]
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        incr moved
    }
}
foreach inst $new_insts {
    foreach term [$inst getITerms] {
        touch [$term getNet]
    }
}
puts "gear eco: [llength $new_insts] cells added, [llength $removed] removed, $moved existing cells moved"

# the netlist alone, for a proof while the route runs
if {[info exists ::env(GEAR_NETLIST_ONLY)]} {
    write_verilog $::env(GEAR_NETLIST_ONLY)
    exit
}

# reroute what changed
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "gear eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# the router's tail of passes on the last few violations took two minutes each here, so the run stops after the
# first passes and leaves what remains to the DRC report
set route_iterations 30
detailed_route -output_drc $gear/eco/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
    -droute_end_iter $route_iterations

set antennas [check_antennas -report_file $gear/eco/antenna.rpt]
if {$antennas} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $gear/eco/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -droute_end_iter $route_iterations
    set antennas [check_antennas -report_file $gear/eco/antenna.rpt]
}
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "gear eco: $antennas nets break the antenna rules"

write_db $gear/final/$top.odb
write_def $gear/final/$top.def
write_verilog $gear/final/$top.v

# timing on each corner's own extraction
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $rc_rules.$rules.calibre
    write_spef $gear/eco/$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $gear/eco/$corner.spef
}
set report $gear/final/timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "gear eco: worst setup slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns, total negative hold slack %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
