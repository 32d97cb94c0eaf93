source flow/lib/room.tcl
file delete -force $build/place/last_stage.txt
pad_last_stage $build/place/last_stage.txt

# partial blockages where the placement would pack cells tighter than their wires can be routed
foreach {x0 y0 x1 y1 density} $density_limits {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
    $blockage setMaxDensity $density
}

# first global placement, for the chains to follow the cells
global_placement -density $place_density
source flow/abiu_pca/scan.tcl

# timing-driven placement of the stitched netlist
global_placement -incremental -timing_driven {*}[expr {$place_routability ? "-routability_driven" : ""}] -density $place_density

# the regions have steered global placement; legalization would treat them as fences and push the units' logic out
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# the density limits have steered it too, and DEF cannot hold a blockage that is both soft and partial
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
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

# spare gates over the loop tiles, the hop logic and the register file, in each unit's widest box
set region_boxes [dict create]
set file [open $build/floorplan/regions.txt]
while {[gets $file line] >= 0} {
    lassign $line name x0 y0 x1 y1
    dict lappend region_boxes $name [list $x0 $y0 $x1 $y1]
}
close $file
set spares 0
set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
foreach {unit clusters} $spare_clusters {
    set widest [lindex [lsort -real -decreasing -index 0 [lmap box [dict get $region_boxes $unit] {
        list [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}] $box
    }]] 0 1]
    incr spares [place_spares $unit $widest $clusters $clock_net]
}
puts "place: $spares spare cells in [tcl::mathop::+ {*}[dict values $spare_clusters]] clusters"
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
