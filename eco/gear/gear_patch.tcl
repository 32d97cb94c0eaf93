set block [ord::get_db_block]
set db [ord::get_db]
set added {}
set removed {}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        fail "gear patch: [$inst getName]/$pin is not connected"
    }
    return [$term getNet]
}

proc add_cell {master name} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        fail "gear patch: cannot create $name ($master)"
    }
    lappend ::added $cell
    return $cell
}

# a net never takes the name of a cell, which a netlist reader would refuse
proc add_net {name} {
    if {[$::block findInst $name] ne "NULL"} {
        fail "gear patch: net $name would take a cell's name"
    }
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        fail "gear patch: cannot create net $name"
    }
    return $net
}

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
}

# a register by its name in the synthesized netlist, whatever the kind of flop
proc find_register {name} {
    foreach kind {_DFF_P_ _DFF_PP0_ _DFF_PP1_ _DFFE_PP_ _DFFE_PP0P_ _DFFE_PP1P_} {
        set inst [$::block findInst $name\$$kind]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    fail "gear patch: no register $name"
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    fail "gear patch: [$net getName] has no driver"
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# repeaters by their Liberty function: a buffer gives A, an inverter !A
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {![info exists ::repeater_kinds($master)]} {
        set ::repeater_kinds($master) ""
        if {[input_pins $master] eq "A" && ![[$inst getMaster] isSequential]} {
            set function [get_property [lindex [get_lib_pins */$master/[output_term_of_master $master]] 0] function]
            set ::repeater_kinds($master) [lindex {"" buffer inverter} [lsearch -exact {A !A} $function]+1]
        }
    }
    return $::repeater_kinds($master)
}

proc is_buffer {inst} {
    return [expr {[repeater_kind $inst] eq "buffer"}]
}

proc is_repeater {inst} {
    return [expr {[repeater_kind $inst] ne ""}]
}

# a leaf behind a clock gate, or behind anything but repeaters from its port
proc leaf_gated {net} {
    while {![llength [$net getBTerms]]} {
        set source [driver $net]
        if {![is_repeater $source]} {
            return 1
        }
        set net [pin_net $source A]
    }
    return 0
}

proc is_diode {inst} {
    return [string match sky130_fd_sc_hd__diode* [[$inst getMaster] getName]]
}

# input pins behind a net, through buffers and inverters, as pairs of pin and inversion
proc tree_loads {net {inverted 0}} {
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || [is_diode $inst]} continue
        if {[is_repeater $inst]} {
            set flip [expr {$inverted ^ ([repeater_kind $inst] eq "inverter")}]
            lappend found {*}[tree_loads [[output_term $inst] getNet] $flip]
        } else {
            lappend found [list $term $inverted]
        }
    }
    return $found
}

# the net that drives this one through buffers and inverter pairs alone
proc buffer_root {net} {
    set root $net
    set inverted 0
    while {[llength [$net getBTerms]] == 0 && [is_repeater [set source [driver $net]]]} {
        set inverted [expr {$inverted ^ ([repeater_kind $source] eq "inverter")}]
        set net [pin_net $source A]
        if {!$inverted} {
            set root $net
        }
    }
    return $root
}

# gates up to depth levels before a net
proc fanin_gates {net depth} {
    set gates [dict create]
    set front [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $front {
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {![$term isOutputSignal] || [[$inst getMaster] isSequential] || [dict exists $gates $inst]} continue
                dict set gates $inst 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $gates
}

# output of a cell for given input values, from its Liberty function
proc cell_value {master values} {
    set output [output_term_of_master $master]
    set function [get_property [lindex [get_lib_pins */$master/$output] 0] function]
    set expression [string map {+ || * &&} $function]
    dict for {pin value} $values {
        regsub -all "\\m$pin\\M" $expression $value expression
    }
    return [expr $expression]
}

proc output_term_of_master {master} {
    foreach mterm [[$::db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    fail "gear patch: $master has no output"
}

proc input_pins {master} {
    set pins {}
    foreach mterm [[$::db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# a new scan flop with reset, on the clock leaf of one neighbour and the reset net of another
proc add_flop {name neighbour {reset_neighbour ""} {master sky130_fd_sc_hd__sdfrtp_1}} {
    if {$reset_neighbour eq ""} {
        set reset_neighbour $neighbour
    }
    set flop [add_cell $master $name]
    connect $flop CLK [pin_net $neighbour CLK]
    foreach pin {RESET_B SET_B} {
        if {[$reset_neighbour findITerm $pin] ne "NULL"} {
            connect $flop RESET_B [pin_net $reset_neighbour $pin]
        }
    }
    if {[$flop findITerm RESET_B] eq "NULL" || [[$flop findITerm RESET_B] getNet] eq "NULL"} {
        fail "gear patch: [$reset_neighbour getName] has no reset for $name"
    }
    connect $flop SCE [pin_net $neighbour SCE]
    connect $flop Q [add_net [regsub {\$_DFF[A-Z0-9_]*$} $name ""]]
    set ::flop_neighbours($name) $neighbour
    return $flop
}

# a chain link on the same clock leaf as the reference: a flop whose output drives the next link's scan input and
# other loads; a synchronizer's first stage drives the D pin of its second stage alone, and keeps it next in the chain
proc chain_anchor {reference {flops {}}} {
    set leaf [pin_net $reference CLK]
    set candidates [list $reference]
    foreach term [$leaf getITerms] {
        if {[$term getInst] ne $reference && [lsearch -exact $flops [$term getInst]] < 0} {
            lappend candidates [$term getInst]
        }
    }
    foreach candidate $candidates {
        if {[$candidate findITerm SCD] eq "NULL" || [lsearch -exact $flops $candidate] >= 0} continue
        set next ""
        set others {}
        foreach term [[pin_net $candidate Q] getITerms] {
            if {[[$term getMTerm] getName] eq "SCD"} {
                set next $term
            } elseif {[$term isInputSignal]} {
                lappend others [[$term getMTerm] getName]
            }
        }
        if {$next ne "" && [llength $others] > 0 && $others ne "D"} {
            return [list $candidate $next]
        }
    }
    return ""
}

# new flops follow an anchor of the same clock leaf in its chain, one after the other
proc join_chain {flops reference} {
    set found [chain_anchor $reference $flops]
    if {$found eq ""} {
        fail "gear patch: no chain link on the leaf of [$reference getName]"
    }
    lassign $found anchor next
    set previous [pin_net $anchor Q]
    foreach flop $flops {
        connect $flop SCD $previous
        set previous [pin_net $flop Q]
    }
    connect [$next getInst] SCD $previous
    puts "gear patch: [llength $flops] flops on the leaf [[pin_net $reference CLK] getName], in the chain after [$anchor getName]"
}

# register file: the GAINS field's five bits, their write leg and their read leg

# the read leg of ki_shift, GAINS bits 12:8, pairs each bit with the select of a GAINS read: a net on another input
# of a gate that takes the bit, in either polarity, in the cone of its read data holding register, common to all five
# bits; with the select low, each such gate's output does not follow the bit
set read_select ""
set read_gates {}
for {set bit 0} {$bit < 5} {incr bit} {
    set hold [find_register [format {u_reg_file.rdata_hold\[%d\]} [expr {$bit + 8}]]]
    set cone [fanin_gates [pin_net $hold D] 12]
    set partners {}
    foreach load [tree_loads [pin_net [find_register [format {u_reg_file.ki_shift\[%d\]} $bit]] Q]] {
        lassign $load term inverted
        if {![dict exists $cone [$term getInst]]} continue
        lappend read_gates $term
        foreach other [[$term getInst] getITerms] {
            if {$other ne $term && [$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend partners [$other getNet]
            }
        }
    }
    set read_select [expr {$bit == 0 ? [lsort -unique $partners] : [lmap net $read_select {expr {$net in $partners ? $net : [continue]}}]}]
}
if {[llength $read_select] != 1} {
    fail "gear patch: no single GAINS read select ([llength $read_select] found)"
}
foreach term $read_gates {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set select_pin [lmap other [$inst getITerms] {expr {[$other getNet] eq [lindex $read_select 0] ? [[$other getMTerm] getName] : [continue]}}]
    if {[llength $select_pin] != 1} {
        fail "gear patch: [$inst getName] takes the GAINS read select on [llength $select_pin] pins"
    }
    set others [lsearch -all -inline -not -exact [input_pins $master] [[$term getMTerm] getName]]
    set others [lsearch -all -inline -not -exact $others [lindex $select_pin 0]]
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
        set values [dict create [lindex $select_pin 0] 0]
        foreach pin $others position [lsearch -all $others *] {
            dict set values $pin [expr {($code >> $position) & 1}]
        }
        set low [cell_value $master [dict merge $values [dict create [[$term getMTerm] getName] 0]]]
        set high [cell_value $master [dict merge $values [dict create [[$term getMTerm] getName] 1]]]
        if {$low != $high} {
            fail "gear patch: [$inst getName] ($master) follows ki_shift with the GAINS read select low"
        }
    }
}
set read_select [lindex $read_select 0]

# the write leg of a GAINS bit whose data and hold inputs reach its gate through buffers alone
set template ""
foreach {field offset} {ki_shift 8 kp_shift 0} {
    for {set bit 0} {$bit < 5 && $template eq ""} {incr bit} {
        set flop [find_register [format {u_reg_file.%s\[%d\]} $field $bit]]
        set gate [driver [pin_net $flop D]]
        set data_pin ""
        set hold_pin ""
        foreach pin [input_pins [[$gate getMaster] getName]] {
            set root [buffer_root [pin_net $gate $pin]]
            if {$root eq [pin_net $flop Q]} {
                set hold_pin $pin
            }
            if {$root eq [pin_net [find_register [format {u_reg_file.access_wdata\[%d\]} [expr {$offset + $bit}]]] Q]} {
                set data_pin $pin
            }
        }
        if {$data_pin ne "" && $hold_pin ne ""} {
            set template [list $gate $data_pin $hold_pin]
        }
    }
}
if {$template eq ""} {
    fail "gear patch: no write leg of the GAINS field to copy"
}
lassign $template write_gate data_pin hold_pin
set write_master [[$write_gate getMaster] getName]
puts "gear patch: GAINS read select [$read_select getName], write leg as [$write_gate getName] ($write_master)"

# the settings registers share one clock gate, whose leaves carry 3 to 11 sinks: each new bit joins the lightest leaf,
# since five on one leaf took its clock slew over the limit at the typical corner
proc lightest_leaf_neighbour {fields} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![regexp "^u_reg_file\\.([join $fields |])\\\\?\\\[" [$inst getName]]} continue
        set count [llength [[pin_net $inst CLK] getITerms]]
        if {$best eq "" || $count < $best_count} {
            set best $inst
            set best_count $count
        }
    }
    if {$best eq ""} {
        fail "gear patch: no settings register found"
    }
    return $best
}

set length_reference [find_register {u_reg_file.ki_shift\[0\]}]
set length_flops {}
for {set bit 0} {$bit < 5} {incr bit} {
    set neighbour [lightest_leaf_neighbour {kp_shift ki_shift settle_threshold settle_count slip_threshold}]
    set flop [add_flop [format {u_reg_file.gear_length\[%d\]$_DFFE_PP0P_} $bit] $neighbour $length_reference]
    lappend length_flops $flop
    set length_q($bit) [pin_net $flop Q]

    set write [add_cell $write_master u_reg_file.gear_length_write_$bit]
    foreach pin [input_pins $write_master] {
        if {$pin eq $data_pin} {
            connect $write $pin [pin_net [find_register [format {u_reg_file.access_wdata\[%d\]} [expr {16 + $bit}]]] Q]
        } elseif {$pin eq $hold_pin} {
            connect $write $pin $length_q($bit)
        } else {
            connect $write $pin [pin_net $write_gate $pin]
        }
    }
    connect $write [output_term_of_master $write_master] [add_net u_reg_file.gear_length_next_$bit]
    connect $flop D [pin_net $write [output_term_of_master $write_master]]

    # GAINS bits 20:16 read 0 in the base, so the new leg is ORed in front of the holding register
    set hold [find_register [format {u_reg_file.rdata_hold\[%d\]} [expr {16 + $bit}]]]
    set read [add_cell sky130_fd_sc_hd__a21o_1 u_reg_file.gear_length_read_$bit]
    connect $read A1 $length_q($bit)
    connect $read A2 $read_select
    connect $read B1 [pin_net $hold D]
    connect $read X [add_net u_reg_file.gear_length_read_${bit}_out]
    connect $hold D [pin_net $read X]
}
join_chain $length_flops $length_reference

# gear counter: loaded by the solver's resume strobe, counted down by the PI updates of tile 0

set resume [pin_net [find_register {tile_resume\[0\]}] D]
set window [find_register {tile_window\[0\]}]
set pi_gate ""
foreach load [tree_loads [pin_net $window Q]] {
    lassign $load term inverted
    if {!$inverted && [[$term getMTerm] getName] ne "SCD"} {
        set pi_gate $term
    }
}
if {$pi_gate eq ""} {
    fail "gear patch: no gate of tile_window\[0\]"
}

# the PI enable is low while the window is closed, whatever the hop; the gate's output either follows or inverts it
set pi_master [[[$pi_gate getInst] getMaster] getName]
set others [lsearch -all -inline -not -exact [input_pins $pi_master] [[$pi_gate getMTerm] getName]]
set closed_values {}
for {set code 0} {$code < (1 << [llength $others])} {incr code} {
    set values [dict create [[$pi_gate getMTerm] getName] 0]
    foreach pin $others position [lsearch -all $others *] {
        dict set values $pin [expr {($code >> $position) & 1}]
    }
    lappend closed_values [cell_value $pi_master $values]
}
if {[lsort -unique $closed_values] eq "1"} {
    set pi_hold 1
} elseif {[lsort -unique $closed_values] eq "0"} {
    set pi_hold 0
} else {
    fail "gear patch: the gate of tile_window\[0\] ($pi_master) does not follow the window"
}
set pi_net [[output_term [$pi_gate getInst]] getNet]
puts "gear patch: PI enable of tile 0 [expr {$pi_hold ? "inverted on" : "on"}] [$pi_net getName]"

set count_flops {}
for {set bit 0} {$bit < 5} {incr bit} {
    set flop [add_flop [format {gear_count\[%d\]$_DFFE_PP0P_} $bit] $window]
    lappend count_flops $flop
    set count($bit) [pin_net $flop Q]
}

proc gate {master name inputs} {
    set cell [add_cell sky130_fd_sc_hd__$master $name]
    foreach {pin net} $inputs {
        connect $cell $pin $net
    }
    set net [add_net ${name}_out]
    connect $cell [output_term_of_master sky130_fd_sc_hd__$master] $net
    return $net
}

set count_low [gate or4_1 gear_count_low [list A $count(0) B $count(1) C $count(2) D $count(3)]]
if {$pi_hold} {
    set step [gate o21ba_1 gear_step [list A1 $count_low A2 $count(4) B1_N $pi_net]]
} else {
    set step [gate o21a_1 gear_step [list A1 $count_low A2 $count(4) B1 $pi_net]]
}
set low_zero [gate nor2_1 gear_low_zero [list A $count(0) B $count(1)]]
set mid_zero [gate nor2_1 gear_mid_zero [list A $count(2) B $count(3)]]
set toggle(0) $step
set toggle(1) [gate and2b_1 gear_toggle_1 [list A_N $count(0) B $step]]
set toggle(2) [gate and2_1 gear_toggle_2 [list A $step B $low_zero]]
set toggle(3) [gate and3b_1 gear_toggle_3 [list A_N $count(2) B $step C $low_zero]]
set toggle(4) [gate and3_1 gear_toggle_4 [list A $step B $low_zero C $mid_zero]]
for {set bit 0} {$bit < 5} {incr bit} {
    set down [gate xor2_1 gear_down_$bit [list A $count($bit) B $toggle($bit)]]
    set next($bit) [gate mux2_1 gear_next_$bit [list A0 $down A1 $length_q($bit) S $resume]]
    connect [lindex $count_flops $bit] D $next($bit)
}
join_chain $count_flops $window

# the window's flag, held in each loop beside its selects, is set when the counter's next state is nonzero; it is
# formed from the counter itself, not from its next state, since loop 0 is 1.9 mm away: a load opens the window for
# a nonzero length, and a PI update that takes the count from 1 to 0 closes it
set length_low [gate or4_1 gear_length_low [list A $length_q(0) B $length_q(1) C $length_q(2) D $length_q(3)]]
set length_set [gate or2_1 gear_length_set [list A $length_low B $length_q(4)]]
set count_set [gate or2_1 gear_count_set [list A $count_low B $count(4)]]
set high_zero [gate nor3_1 gear_high_zero [list A $count(2) B $count(3) C $count(4)]]
if {$pi_hold} {
    set not_last [gate nand3b_1 gear_not_last [list A_N $count(1) B $count(0) C $high_zero]]
    set stays [gate o21a_1 gear_stays [list A1 $pi_net A2 $not_last B1 $count_set]]
} else {
    set last [gate and3b_1 gear_last [list A_N $count(1) B $count(0) C $high_zero]]
    set stays [gate a21boi_0 gear_stays [list A1 $pi_net A2 $last B1_N $count_set]]
}
set gear_next [gate mux2_2 gear_next [list A0 $stays A1 $length_set S $resume]]

# the next state reaches each loop's flag through buffers every 300 um, on a path from the counter that runs along x
# first, then along y
proc buffer_chain {net from to name} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {$length / [dbu 300.0]}]
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1)}]
        set step_x [expr {min($along, abs($x1 - $x0))}]
        set x [expr {$x0 + ($x1 >= $x0 ? $step_x : -$step_x)}]
        set step_y [expr {$along - $step_x}]
        set y [expr {$y0 + ($y1 >= $y0 ? $step_y : -$step_y)}]
        set net [gate buf_4 ${name}_$index [list A $net]]
        set buffer [lindex $::added end]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    return $net
}

# gear select in each loop's stage 5: the proportional term, or four times it while the window is open, in a cell of
# the register's own drive
set selects 0
set dead {}
foreach loop {u_loop0 u_loop1 u_loop2 channel3.u_loop3} {
    for {set bit 0} {$bit < 32} {incr bit} {
        set proportional($bit) [find_register [format {%s.proportional\[%d\]} $loop $bit]]
        set q($bit) [pin_net $proportional($bit) Q]
    }
    # the flag takes the earliest ungated leaf near the selects, since its path through them to the offset
    # accumulator is the change's longest
    set centre_x [expr {[tcl::mathop::+ {*}[lmap bit [array names proportional] {lindex [$proportional($bit) getLocation] 0}]] / 32}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap bit [array names proportional] {lindex [$proportional($bit) getLocation] 1}]] / 32}]
    set reference ""
    foreach inst [$block getInsts] {
        if {![string match $loop.* [$inst getName]] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
        lassign [$inst getLocation] x y
        if {abs($x - $centre_x) + abs($y - $centre_y) > [dbu 80.0] || [leaf_gated [pin_net $inst CLK]]
            || [chain_anchor $inst] eq ""} continue
        set arrival [get_property [get_pins [string map {\\ ""} [$inst getName]]/CLK] arrival_max_rise]
        if {$reference eq "" || $arrival < $earliest} {
            set reference $inst
            set earliest $arrival
        }
    }
    if {$reference eq ""} {
        fail "gear patch: no ungated clock leaf with a chain link near the selects of $loop"
    }
    set reset_reference ""
    foreach inst [$block getInsts] {
        if {[string match $loop.* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"
            && ($reset_reference eq "" || [distance $inst $reference] < [distance $reset_reference $reference])} {
            set reset_reference $inst
        }
    }
    set flag [add_flop $loop.gear_window\$_DFF_PP0_ $reference $reset_reference sky130_fd_sc_hd__sdfrtp_4]
    connect $flag D [buffer_chain $gear_next [$window getLocation] [$reference getLocation] $loop.gear_window_next]

    # the low bits, whose paths into the offset accumulator have the least slack, take the flag straight from
    # the register, in strong selects, the others through a buffer
    set window_near [pin_net $flag Q]
    set window_far [gate buf_8 $loop.gear_window_far [list A $window_near]]

    for {set bit 0} {$bit < 32} {incr bit} {
        set loads [tree_loads $q($bit)]
        set chain [lmap load $loads {expr {[[[lindex $load 0] getMTerm] getName] eq "SCD" ? $load : [continue]}}]
        if {[llength $chain] != 1 || [lindex $chain 0 1]} {
            fail "gear patch: $loop.proportional\[$bit\] does not feed one chain link in its own polarity"
        }

        # the chain link moves onto the register's own output, so that the select never enters a chain
        set link [lindex $chain 0 0]
        set link_net [$link getNet]
        if {$link_net ne $q($bit)} {
            lappend dead $link_net
            connect [$link getInst] SCD $q($bit)
        }

        set moved [lmap term [$q($bit) getITerms] {
            expr {[$term isInputSignal] && $term ne $link && ![is_diode [$term getInst]] ? $term : [continue]}
        }]
        regexp {_(\d+)$} [[$proportional($bit) getMaster] getName] -> drive
        if {$bit < 10} {
            set drive 4
        }
        set window_net [expr {$bit < 10 ? $window_near : $window_far}]
        if {$bit < 2} {
            set select [gate and2b_$drive $loop.gear_select_$bit [list A_N $window_net B $q($bit)]]
        } else {
            set select [gate mux2_$drive $loop.gear_select_$bit [list A0 $q($bit) A1 $q([expr {$bit - 2}]) S $window_net]]
        }
        foreach term $moved {
            connect [$term getInst] [[$term getMTerm] getName] $select
        }
        incr selects
    }
    join_chain [list $flag] $reference
}

# repeaters that fed only a chain link
while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set loaded 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![is_diode [$term getInst]]} {
            set loaded 1
        }
    }
    if {$loaded || [llength [$net getBTerms]]} continue
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] && [is_repeater $inst]} {
            lappend dead [pin_net $inst A]
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

puts "gear patch: $selects selects, [llength $added] cells added, [llength $removed] removed"
