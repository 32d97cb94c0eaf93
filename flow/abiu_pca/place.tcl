# first global placement, for the chains to follow the cells
global_placement -density $place_density
source flow/abiu_pca/scan.tcl

# timing-driven placement of the stitched netlist
global_placement -incremental -timing_driven -density $place_density

# the regions have steered global placement; legalization would treat them as fences and push the units' logic out
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# port buffers, then slew, load and fan-out, which builds the scan_en tree
buffer_ports
estimate_parasitics -placement
repair_design

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# setup repair on the legal placement; pins keep their logic for the proof against the RTL
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are on no net"
}

# placed timing at the slow corner, with the SDC's derates and uncertainty
estimate_parasitics -placement
set report $build/place/timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "place: worst setup slack [format %.3f [sta::worst_slack -max]] ns, total negative slack [format %.3f [sta::total_negative_slack -max]] ns"

# nothing may be left untimed
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
puts $unconstrained
if {[regexp {[1-9][0-9]* (unconstrained|unclocked)} $unconstrained]} {
    fail "the constraints leave endpoints untimed"
}
