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
# shown equal to its intended function by make metal-taps; a tap that travels to a cluster is strongly driven (the
# solver's record and clear flags through their inverters), since a flop's own output or a drive-2 cell on the way
# left its wire over the 0.75 ns slew limit at slow, as did the record strobe's inverted copy, whose wire runs on
# to another load
set record_valid [existing_net net4567]
set record_slip_n [existing_net net19133]
set run_start [existing_net net21582]
set clearing_n [existing_net _00732_]
set core_reset_n [existing_net net15112]
set register_read_n [existing_net _02028_]
set address_bit0_n [existing_net net3320]
set address_bit1 [existing_net net27152]
set address_bit2 [existing_net net3346]
set address_bit3 [existing_net net3360]
set register_bit4 [existing_net net11349]

# slip seen flop and its next state, in the hop cluster beside the solver's record (the set term a mux, since the
# strong copies of the two record bits have opposite senses):
# next = (slip_seen | record_valid & record[45]) & !(reset | run start | clearing)
set set [new_net slip_seen_set]
set hold_n [new_net slip_seen_hold_n]
set keep [new_net slip_seen_keep]
set clear [new_net slip_seen_clear]
set next [new_net slip_seen_next]
set slip_seen [new_net slip_seen]

set gate [cell spare_hop_3_mux2_1_1]
connect $gate S $record_slip_n
connect $gate A0 $record_valid
connect $gate A1 [existing_net spare_hop_3_low]
connect $gate X $set

set gate [cell spare_hop_3_nor2_2_1]
connect $gate A $slip_seen
connect $gate B $set
connect $gate Y $hold_n

set gate [cell spare_hop_3_mux2_1_0]
connect $gate S $run_start
connect $gate A0 $clearing_n
connect $gate A1 [existing_net spare_hop_3_low]
connect $gate X $keep

set gate [cell spare_hop_3_nand2_2_1]
connect $gate A $keep
connect $gate B $core_reset_n
connect $gate Y $clear

set gate [cell spare_hop_3_nor2_2_2]
connect $gate A $hold_n
connect $gate B $clear
connect $gate Y $next

set flop [cell spare_hop_3_dfxtp_1_0]
connect $flop D $next
connect $flop Q $slip_seen

# three inverters carry the bit west to the register read's cluster, one in each cluster on the way, since a drive-2
# cell cannot drive more than about 300 um of wire within the slew limit; in hop cluster 1 a nand2 with both inputs
# on the bit serves, since the held wires shut in the outputs of its inverters, a nor2 there rose too slowly (1.06 ns
# on the wire to hop cluster 0), and the tie cell's high output shorted to its low one
set slip_seen_n [new_net slip_seen_n]
set slip_seen_copy [new_net slip_seen_copy]
set slip_seen_far_n [new_net slip_seen_far_n]
set gate [cell spare_hop_3_inv_2_0]
connect $gate A $slip_seen
connect $gate Y $slip_seen_n
set gate [cell spare_hop_2_inv_2_0]
connect $gate A $slip_seen_n
connect $gate Y $slip_seen_copy
set gate [cell spare_hop_1_nand2_2_1]
connect $gate A $slip_seen_copy
connect $gate B $slip_seen_copy
connect $gate Y $slip_seen_far_n

# read of STATUS bit 4: one term of bit 4 ahead of the read data register is cleared when a register read of the
# STATUS address (2) finds the flop set; the read condition excludes the statistics window and the data state, and
# the address is decoded from the copies of its bits that run past the cluster
set address_high_zero [new_net status_address_high_zero]
set address_low_n [new_net status_address_low_n]
set read_low [new_net status_read_low]
set status_read_n [new_net status_read_n]
set status_slip [new_net status_slip]

set gate [cell spare_hop_0_nor2_2_0]
connect $gate A $address_bit2
connect $gate B $address_bit3
connect $gate Y $address_high_zero

set gate [cell spare_hop_0_nand2_2_0]
connect $gate A $address_bit0_n
connect $gate B $address_bit1
connect $gate Y $address_low_n

set gate [cell spare_hop_0_nor2_2_1]
connect $gate A $register_read_n
connect $gate B $address_low_n
connect $gate Y $read_low

set gate [cell spare_hop_0_nand2_2_1]
connect $gate A $read_low
connect $gate B $address_high_zero
connect $gate Y $status_read_n

set gate [cell spare_hop_0_nor2_2_2]
connect $gate A $status_read_n
connect $gate B $slip_seen_far_n
connect $gate Y $status_slip

# the term's tap reaches the cluster through two inverters, the first in hop cluster 1 (a nand2 with both inputs on it)
# and the second here; the
# gated term goes back through two inverters, the last of which drives the wire to the term's load in the read logic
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
set register_bit4_status [new_net register_bit4_status]
connect $inst $pin $register_bit4_status

set register_bit4_far_n [new_net register_bit4_far_n]
set register_bit4_far [new_net register_bit4_far]
set register_bit4_gated [new_net register_bit4_gated]
set register_bit4_gated_n [new_net register_bit4_gated_n]

set gate [cell spare_hop_1_nand2_2_2]
connect $gate A $register_bit4
connect $gate B $register_bit4
connect $gate Y $register_bit4_far_n

set gate [cell spare_hop_0_inv_2_0]
connect $gate A $register_bit4_far_n
connect $gate Y $register_bit4_far

set gate [cell spare_hop_0_mux2_1_0]
connect $gate S $status_slip
connect $gate A0 $register_bit4_far
connect $gate A1 [existing_net spare_hop_0_low]
connect $gate X $register_bit4_gated

set gate [cell spare_hop_0_inv_2_1]
connect $gate A $register_bit4_gated
connect $gate Y $register_bit4_gated_n

set gate [cell spare_hop_0_inv_2_2]
connect $gate A $register_bit4_gated_n
connect $gate Y $register_bit4_status

puts "metal patch: [llength $used] spare cells used"
