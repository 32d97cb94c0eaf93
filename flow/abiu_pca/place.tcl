# first global placement, for the chains to follow the cells
global_placement -density $place_density
source flow/abiu_pca/scan.tcl

# timing-driven placement of the stitched netlist
global_placement -incremental -timing_driven {*}[expr {$place_routability ? "-routability_driven" : ""}] -density $place_density

# the regions have steered global placement; legalization would treat them as fences and push the units' logic out
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# port buffers, then slew, load and fan-out, which builds the scan_en tree
# test_mode is a constant under the functional constraints, so its nets would be left out; sign-off holds them to the slew limit too
buffer_ports
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
set_case_analysis 0 [get_ports test_mode]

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

# nothing may be left untimed; pins that only the inputs bounded by set_max_delay reach are timed by that bound
set bounded [dict create scan_en 1 rst_core_n 1 rst_reg_n 1]
foreach pin [get_fanout -from [get_ports {scan_en rst_core_n rst_reg_n}] -endpoints_only] {
    dict set bounded [get_full_name $pin] 1
}
with_output_to_variable text { check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -generated_clocks -loops }
set untimed {}
set listing ""
foreach line [split $text \n] {
    if {[regexp {^Warning: There (is|are) (\d+) (.*)$} $line -> verb count what]} {
        set listing $what
        if {![regexp {^(unconstrained endpoint|input port|output port)} $what]} {
            lappend untimed "$count $what"
        }
    } elseif {[regexp {^(unconstrained endpoint|input port|output port)} $listing] && [regexp {^\s+(\S+)$} $line -> pin]} {
        if {![dict exists $bounded $pin]} {
            lappend untimed $pin
        }
    }
}
if {[llength $untimed]} {
    puts [join [lrange $untimed 0 20] \n]
    fail "the constraints leave [llength $untimed] ports, endpoints or clocks untimed"
}
puts "place: every endpoint is timed"
