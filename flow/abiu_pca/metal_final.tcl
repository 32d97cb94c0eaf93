source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
source flow/lib/scan.tcl

set metal $::env(METAL_BUILD)
read_corner_libraries
read_def $metal/eco/spliced.def
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

# a DEF carries no dont_touch, so the spare gates get theirs back as the base database had it
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "metal eco: $kept spare gates and tie cells kept from repair"

check_placement -verbose
set antennas [check_antennas -report_file $metal/eco/antenna.rpt]
detailed_route -check_only -output_drc $metal/eco/drc_final.rpt -bottom_routing_layer met1 -top_routing_layer met4
set violations [llength [lsearch -all [split [read [set file [open $metal/eco/drc_final.rpt]]] \n] {violation type*}]]
close $file
puts "metal eco: $violations routing violations, $antennas nets break the antenna rules"

write_db $metal/final/$top.odb
write_def $metal/final/$top.def
write_verilog -remove_cells [concat $decap_cells $fill_cells $tap_master] $metal/final/$top.v

# each corner on its own extraction, as sign-off does
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $rc_rules.$rules.calibre
    write_spef $metal/eco/$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $metal/eco/$corner.spef
}
set report $metal/final/timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
foreach net {slip_seen_next register_bit4_status slip_seen_far_n status_slip} {
    report_checks -path_delay max -through [get_nets $net] -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -through [get_nets $net] -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "metal eco: worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach net {slip_seen_next register_bit4_status} {
    set setup [get_property [lindex [find_timing_paths -through [get_nets $net] -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through [get_nets $net] -path_delay min] 0] slack]
    puts [format "metal eco: through %s, setup slack %.3f ns, hold slack %.3f ns" $net $setup $hold]
}
