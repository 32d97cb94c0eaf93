set block [ord::get_db_block]
set used {}

proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "metal patch: no cell $name"
    }
    if {[lsearch -exact $::used $inst] < 0} {
        lappend ::used $inst
    }
    return $inst
}

proc existing_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "metal patch: no net $name"
    }
    return $net
}

# a net never takes the name of a cell, which a netlist reader would refuse
proc new_net {name} {
    if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
        fail "metal patch: the name $name is taken"
    }
    return [odb::dbNet_create $::block $name]
}

# a spare input leaves its cluster's tie net; an output must be free before it drives
proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        fail "metal patch: [$inst getName] has no pin $pin"
    }
    set old [$term getNet]
    if {[$term isOutputSignal] && $old ne "NULL"} {
        fail "metal patch: [$inst getName]/$pin already drives [$old getName]"
    }
    if {[$term isInputSignal] && $old ne "NULL" && ![string match spare_*_low [$old getName]] && [$old getName] ne [$net getName]} {
        if {![info exists ::moved_loads([$inst getName]/$pin)]} {
            fail "metal patch: [$inst getName]/$pin is on [$old getName], not on a tie net"
        }
    }
    if {$old ne "NULL"} {
        $term disconnect
    }
    $term connect $net
}

# taps: copies of each signal in the base netlist, taken where they run close to the clusters and below met4, each
# shown equal to its intended function by make metal-taps
set record_valid [existing_net u_solver.record_valid]
set record_slip [existing_net {u_solver.record\[45\]}]
set run_start [existing_net net21582]
set clearing [existing_net u_solver.clearing]
set core_reset_n [existing_net net15112]
set register_read_n [existing_net _02028_]
set status_address_n [existing_net net9900]
set register_bit4 [existing_net net11349]

# slip seen flop and its next state, in the hop cluster beside the solver's record
set set_n [new_net slip_seen_set_n]
set hold_n [new_net slip_seen_hold_n]
set keep [new_net slip_seen_keep]
set clear [new_net slip_seen_clear]
set next [new_net slip_seen_next]
set slip_seen [new_net slip_seen]
set low [existing_net spare_hop_3_low]

set gate [cell spare_hop_3_nand2_2_0]
connect $gate A $record_valid
connect $gate B $record_slip
connect $gate Y $set_n

set gate [cell spare_hop_3_mux2_1_0]
connect $gate S $slip_seen
connect $gate A0 $set_n
connect $gate A1 $low
connect $gate X $hold_n

set gate [cell spare_hop_3_nor2_2_0]
connect $gate A $run_start
connect $gate B $clearing
connect $gate Y $keep

set gate [cell spare_hop_3_nand2_2_1]
connect $gate A $keep
connect $gate B $core_reset_n
connect $gate Y $clear

set gate [cell spare_hop_3_nor2_2_1]
connect $gate A $hold_n
connect $gate B $clear
connect $gate Y $next

set flop [cell spare_hop_3_dfxtp_1_0]
connect $flop D $next
connect $flop Q $slip_seen

# two inverters carry the bit towards the register read, since the flop cannot drive the distance
set slip_seen_n [new_net slip_seen_n]
set slip_seen_copy [new_net slip_seen_copy]
set gate [cell spare_hop_3_inv_2_0]
connect $gate A $slip_seen
connect $gate Y $slip_seen_n
set gate [cell spare_hop_2_inv_2_0]
connect $gate A $slip_seen_n
connect $gate Y $slip_seen_copy

# read of STATUS bit 4: one term of bit 4 ahead of the read data register is cleared when a register read of the
# STATUS address finds the flop set; the read condition excludes the statistics window and the data state
set status_read [new_net status_read]
set status_slip_n [new_net status_slip_n]
set register_bit4_status [new_net register_bit4_status]

set gate [cell spare_hop_0_nor2_2_0]
connect $gate A $register_read_n
connect $gate B $status_address_n
connect $gate Y $status_read

set gate [cell spare_hop_0_nand2_2_0]
connect $gate A $status_read
connect $gate B $slip_seen_copy
connect $gate Y $status_slip_n

set loads {}
foreach term [$register_bit4 getITerms] {
    if {[$term isInputSignal]} {
        lappend loads [list [$term getInst] [[$term getMTerm] getName]]
    }
}
if {[llength $loads] != 1} {
    fail "metal patch: [$register_bit4 getName] has [llength $loads] loads, the patch expects 1"
}
lassign [lindex $loads 0] inst pin
set ::moved_loads([$inst getName]/$pin) 1
connect $inst $pin $register_bit4_status

set gate [cell spare_hop_0_mux2_1_0]
connect $gate S $status_slip_n
connect $gate A0 [existing_net spare_hop_0_low]
connect $gate A1 $register_bit4
connect $gate X $register_bit4_status

puts "metal patch: [llength $used] spare cells used"
