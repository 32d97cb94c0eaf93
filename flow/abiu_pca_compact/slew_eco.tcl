# the routed repair leaves the nets of delay cells that hold repair put at the input ports as they are. Each net over
# eco_slew_limit at slow on the sign-off's extraction (OpenRCX, whose SPEF of the repaired layout SLEW_SPEF names)
# whose driver is weaker than eco_slew_buffer (a delay cell or a cell of drive strength 1 or 2) gets that buffer at its
# driver, on the routed database. The router's own extraction read 0.68 ns on the net that sign-off read at 0.763 ns,
# so it does not choose the nets. A stronger driver keeps its net: a first version that buffered every net over
# 0.62 ns put a buf_4 behind repair's own buf_8 and buf_12 drivers, and 38 nets then read over 0.75 ns, up to 1.41
source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
source $::env(FLOW_SETTINGS)
source flow/lib/room.tcl

read_corner_libraries
# the routed repair's database is kept beside the final one
file copy -force $build/final/$top.odb $build/final/repaired.odb
read_db $build/final/repaired.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set route_layers {-bottom_routing_layer met1 -top_routing_layer met4}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
pad_last_stage $build/place/last_stage.txt

proc extract_corners {} {
    global rc_rules build
    foreach corner {slow fast} rules {max min} {
        extract_parasitics -ext_model_file $rc_rules.$rules.calibre
        write_spef $build/eco/slew_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $build/eco/slew_$corner.spef
    }
}

# nets over the limit at slow, test_mode's included
proc slow_nets {limit} {
    unset_case_analysis [get_ports test_mode]
    set_max_transition $limit [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set_max_transition 0.75 [current_design]
    set_case_analysis 0 [get_ports test_mode]
    set nets [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            set net [get_nets -quiet -of_objects [get_pins $pin]]
            if {[llength $net]} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    return [dict keys $nets]
}

# fill and decap go, and return behind the change
proc clear_fill {} {
    remove_fillers
    foreach inst [$::block getInsts] {
        if {[string match *__decap_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}
proc fill_rows {} {
    filler_placement -prefix DECAP_ [concat $::decap_cells $::fill_cells]
    clear_padded_decaps $::build/place/last_stage.txt
    filler_placement $::fill_cells
    global_connect
}

extract_corners
read_spef -corner slow $::env(SLEW_SPEF)
set nets [slow_nets $eco_slew_limit]
puts "slew eco: [llength $nets] nets over $eco_slew_limit ns at slow on [file tail $::env(SLEW_SPEF)]"
if {![llength $nets]} {
    return
}

clear_fill
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
set index 0
foreach name $nets {
    set net [$block findNet $name]
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq ""} {
        puts "slew eco: $name has no cell driver, left as it is"
        continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp $eco_slew_weak $master]} {
        puts "slew eco: $name is driven by $master, left as it is"
        continue
    }
    lassign [$driver getLocation] x y
    insert_buffer -net $name -buffer_cell $eco_slew_buffer -location [list [microns $x] [microns $y]] \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    incr index
}

# only the new buffers and the cells they push aside move
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set touched [string match eco_slew_net_* [$net getName]]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [$inst getLocation]} {
            set touched 1
        }
    }
    if {$touched} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
global_route -end_incremental
detailed_route -output_drc $build/eco/slew_drc.rpt {*}$route_layers
fill_rows
check_placement -verbose
detailed_route -check_only -output_drc $build/eco/slew_drc.rpt {*}$route_layers
set antennas [check_antennas -report_file $build/eco/slew_antenna.rpt]
puts "slew eco: $index buffers, $rerouted nets routed again, $antennas nets break the antenna rules"

extract_corners
set left [slow_nets 0.75]
puts "slew eco: [llength $left] nets over 0.75 ns at slow after the change, on the router's extraction"
puts [format "slew eco: worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
save_stage final
write_verilog $build/final/$top.v
