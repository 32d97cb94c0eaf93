# a net over eco_load_slew_limit at slow on the sign-off's extraction (OpenRCX, whose SPEF of the repaired layout
# SLEW_SPEF names) gets a buffer at each of its loads over the limit, or repeaters along a long wire, on the routed
# database. The routed repair reads these nets inside its limit on its own extraction, and their drivers are already
# strong, so the far loads are taken off the long wire instead.
source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
source $::env(FLOW_SETTINGS)
source flow/lib/room.tcl

read_corner_libraries
read_db $build/final/$top.odb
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

# pins over the limit at slow, test_mode's included
proc slow_pins {limit} {
    unset_case_analysis [get_ports test_mode]
    set_max_transition $limit [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set_max_transition 0.75 [current_design]
    set_case_analysis 0 [get_ports test_mode]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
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
set pins [slow_pins $eco_load_slew_limit]
puts "load slew eco: [llength $pins] pins over $eco_load_slew_limit ns at slow on [file tail $::env(SLEW_SPEF)]"
if {![llength $pins] && ![info exists eco_clock_delays]} {
    return
}

clear_fill
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# clock pins that a configuration names get a buffer of their own ahead of them, at the pin: useful skew for a
# capture register on a path that sign-off finds short of its goal, where the register's other paths have slack to
# give, or a later clock for an SRAM pin that the tree brings too early
if {[info exists eco_clock_delays]} {
    set delay_index 0
    foreach {pin master} $eco_clock_delays {
        set term [$block findITerm $pin]
        if {$term eq "NULL" || [[$term getNet] getSigType] ne "CLOCK"} {
            fail "load slew eco: $pin is no clock pin"
        }
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -location [list [microns $x] [microns $y]] \
            -buffer_name eco_clock_delay_$delay_index -net_name eco_clock_delay_net_$delay_index
        puts "load slew eco: $pin behind a $master of its own"
        incr delay_index
    }
}

set index 0
set repeaters 0
foreach pin $pins {
    set term [$block findITerm $pin]
    if {$term eq "NULL" || ![$term isInputSignal]} {
        puts "load slew eco: $pin is not an input pin, left as it is"
        continue
    }
    dict lappend net_pins [[$term getNet] getName] $pin
}

# a load whose wire from the driver is longer than one span gets repeaters along that wire, evenly by length, so that
# no stretch is longer than a span: the long nets of these layouts run round the SRAMs, up to twice the distance
# between their pins; nearer loads get a buffer at their pin
if {![info exists net_pins]} {
    set net_pins {}
}
foreach {name load_pins} $net_pins {
    set net [$block findNet $name]
    set driver [lindex [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set span [expr {$clock ? $eco_clock_repeater_span : $eco_repeater_span}]
    set points {}
    if {$driver ne ""} {
        set command [list python3 flow/lib/route_points.py --def $build/final/$top.def --net $name \
            --driver {*}[[$driver getInst] getLocation] --span [dbu $span]]
        foreach pin $load_pins {
            lappend command --load {*}[[[$block findITerm $pin] getInst] getLocation]
        }
        foreach line [split [exec {*}$command] \n] {
            switch [lindex $line 0] {
                length { set length [lindex $line 1] }
                point { lappend points [lrange $line 1 2] }
            }
        }
    }
    if {![llength $points] && $clock} {
        puts "load slew eco: $name is a clock net on less than $span um of wire, left as it is"
        continue
    }
    if {![llength $points]} {
        foreach pin $load_pins {
            lassign [[[$block findITerm $pin] getInst] getLocation] x y
            insert_buffer -buffer_cell $eco_load_buffer -load_pins [get_pins $pin] \
                -location [list [microns $x] [microns $y]] -buffer_name eco_load_$index -net_name eco_load_net_$index
            incr index
        }
        continue
    }
    set cell [expr {$clock ? $eco_clock_repeater : $eco_repeater}]
    set loads [get_pins $load_pins]
    foreach point [lreverse $points] {
        lassign $point x y
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list [microns $x] [microns $y]] \
            -buffer_name eco_load_$index -net_name eco_load_net_$index
        set loads [get_pins eco_load_$index/A]
        incr index
        incr repeaters
    }
    puts [format "load slew eco: %s, %d loads on %.0f um of wire from %s, %d repeaters of %s" $name [llength $load_pins] \
        [microns $length] [[$driver getInst] getName] [llength $points] $cell]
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
    set touched [string match eco_*_net_* [$net getName]]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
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
puts "load slew eco: $index buffers, $repeaters of them repeaters, $rerouted nets routed again, $antennas nets break the antenna rules"

extract_corners
set left [slow_pins 0.75]
puts "load slew eco: [llength $left] pins over 0.75 ns at slow after the change, on the router's extraction"
puts [format "load slew eco: worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
save_stage final
write_verilog $build/final/$top.v
