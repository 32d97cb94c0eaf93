# CHECK_DB and CHECK_NETLIST name the placed database and the synthesized netlist
source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
# a configuration's settings may give its own outline targets (the compact derivative)
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

# targets
# the utilization that a configuration's own outline gives the netlist, where it is not the base's 46%
set target_utilization [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 0.46}]
set target_aspect 1.5
set target_chains {clk_core 7 clk_reg 1}

set failures 0
proc check {ok message} {
    global failures
    if {$ok} {
        puts "check: pass  $message"
    } else {
        puts "check: FAIL  $message"
        incr failures
    }
}

read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# utilization at the floorplan, from the synthesized cells and the macros
set cell_area 0.0
set file [open $::env(CHECK_NETLIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(sky130_\S+)\s+\S+\s*\(} $line -> name]} {
        set master [$db findMaster $name]
        if {$master ne "NULL" && ![$master isBlock]} {
            set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
}
close $file
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set macro_area 0.0
set macro_boxes {}
foreach inst [macros] {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box dx]] * [microns [$box dy]]}]
}
# the outline was sized at RTL freeze for the freeze candidate's cells (Specification, Floorplan); the mends since then
# add cells, so the netlist's own utilization is reported beside it
set freeze_cell_area 390274.0
set sized [expr {($freeze_cell_area + $macro_area) / $core_area}]
set used [expr {($cell_area + $macro_area) / $core_area}]
check [expr {abs($sized - $target_utilization) <= 0.005}] \
    "utilization at the floorplan with the freeze candidate's cells [format %.1f [expr {100 * $sized}]]%, target [format %.1f [expr {100 * $target_utilization}]]%"
puts "check: note  utilization at the floorplan with this netlist's cells [format %.1f [expr {100 * $used}]]%"
set die [$block getDieArea]
set outline [list [microns [$core dx]] [microns [$core dy]] [microns [$die dx]] [microns [$die dy]]]
if {[info exists compact_die_area]} {
    # the derivative's outline: its die within the area limit and 1.5:1 within 1%, the long side west to east
    lassign $compact_aspect aspect_min aspect_max
    set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
    set die_aspect [expr {[microns [$die dx]] / [microns [$die dy]]}]
    check [expr {$die_area <= $compact_die_area}] \
        "outline: die [microns [$die dx]] x [microns [$die dy]] um = [format %.0f $die_area] um2, at most $compact_die_area"
    check [expr {$die_aspect >= $aspect_min && $die_aspect <= $aspect_max}] \
        "outline: die width over height [format %.4f $die_aspect], $aspect_min to $aspect_max"
} else {
    set frozen [list $frozen_core_width $frozen_core_height $frozen_die_width $frozen_die_height]
    set same 1
    foreach measured $outline figure $frozen {
        set same [expr {$same && abs($measured - $figure) < 0.005}]
    }
    check $same "outline: core and die [join $outline { x }] um, frozen [join $frozen { x }] um"
}
set ratio [expr {[microns [$core dx]] / [microns [$core dy]]}]
check [expr {abs($ratio - $target_aspect) <= 0.01}] "core [format %.1f [microns [$core dx]]] x [format %.1f [microns [$core dy]]] um, ratio [format %.3f $ratio]"
set counts [dict create]
foreach {index clock} $scan_chains {
    dict incr counts $clock
}
check [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $target_chains]}] "flow settings: chains by clock $counts"

# macros: rows and orientation
set south {*u_phase_store0.* *u_freq_table.* *u_phase_store2.*}
set north {*u_phase_store1.* *u_histogram.* *u_phase_store3.* *u_table0.* *u_table1.*}
set channels $::env(CHANNELS)
check [expr {[llength [macros]] == ($channels == 4 ? 8 : 7)}] "[llength [macros]] SRAMs for $channels channels"
foreach inst [macros] {
    set name [$inst getName]
    set wanted ""
    foreach pattern $south {
        if {[string match $pattern $name]} { set wanted MX }
    }
    foreach pattern $north {
        if {[string match $pattern $name]} { set wanted R0 }
    }
    check [expr {$wanted ne "" && [$inst getOrient] eq $wanted}] "$name in [$inst getOrient], planned [expr {$wanted eq "" ? "none" : $wanted}]"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    set box [$inst getBBox]
    check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "$name inside the core"
    foreach other [macros] {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            check 0 "$name overlaps [$other getName]"
        }
    }
}

# keep-outs: no cell within the halo of a macro
set keep_outs {}
set halo [dbu $macro_halo]
foreach macro [macros] {
    set keep [$macro getBBox]
    lappend keep_outs [list [expr {[$keep xMin] - $halo}] [expr {[$keep yMin] - $halo}] \
        [expr {[$keep xMax] + $halo}] [expr {[$keep yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach keep $keep_outs {
        lassign $keep kx0 ky0 kx1 ky1
        if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
check [expr {$soft >= 1}] "$soft soft blockage over the pass-through corridor"

# pins by edge
proc edge_of {bterm} {
    global block
    set die [$block getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} { return [list west $layer $x $y] }
            if {[$box xMax] >= [$die xMax]} { return [list east $layer $x $y] }
            if {[$box yMin] <= [$die yMin]} { return [list south $layer $x $y] }
            if {[$box yMax] >= [$die yMax]} { return [list north $layer $x $y] }
            return [list inside $layer $x $y]
        }
    }
    return [list none "" 0 0]
}
set sides {
    s_axis_* west hop_* west raw_in_* west
    res_* east raw_out_* east
    reg_* north
    clk_* south rst_* south test_mode south scan_* south
}
set misplaced {}
set top_layers {}
set north_row_top [microns [[[find_macro *u_phase_store1.*] getBBox] yMax]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [edge_of $bterm] edge layer x y
    set wanted ""
    foreach {pattern side} $sides {
        if {$wanted eq "" && [string match $pattern $name]} { set wanted $side }
    }
    if {$edge ne $wanted} {
        lappend misplaced "$name ($edge, planned $wanted)"
    }
    if {[string match raw_* $name] && [microns $y] < $north_row_top} {
        lappend misplaced "$name below the north macro row"
    }
    if {$layer ni {li1 met1 met2 met3 met4}} {
        lappend top_layers "$name on $layer"
    }
}
check [expr {[llength $misplaced] == 0}] "pins on their edges [lrange $misplaced 0 5]"
check [expr {[llength $top_layers] == 0}] "signal pins on li1 to met4 [lrange $top_layers 0 5]"

# routing layers: signals up to met4, met5 for the supplies alone
set tech [ord::get_db_tech]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check [expr {$max_layer eq "met4"}] "highest signal routing layer $max_layer"
check [string match *-met4 $signal_layers] "flow setting for signal layers $signal_layers"
# routed wires are read from the DEF written beside the database, which lists each segment's layer
set met5_nets {}
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set def_file [file rootname $::env(CHECK_DB)].def
    set file [open $def_file]
    set in_nets 0
    set name ""
    while {[gets $file line] >= 0} {
        if {[regexp {^NETS } $line]} { set in_nets 1 }
        if {[regexp {^END NETS} $line]} break
        if {!$in_nets} continue
        regexp {^\s*- (\S+)} $line -> name
        if {[regexp {(NEW|ROUTED|FIXED)\s+met5\s} $line] && [lindex $met5_nets end] ne $name} {
            lappend met5_nets $name
        }
    }
    close $file
    puts "check: signal wires read from $def_file"
}
check [expr {[llength $met5_nets] == 0}] "no signal wire on met5 [lrange $met5_nets 0 5]"
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
check [dict exists $supply_layers met5] "supply straps on [lsort [dict keys $supply_layers]]"

# scan chains: traced from each scan input to its scan output
proc clock_port {inst} {
    foreach pin {CLK CLK_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return [clock_source $iterm] }
    }
    return ""
}
source flow/lib/scan.tcl
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf4s|inv|clkinv)[a-z0-9]*_\d+$} [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# the scan inputs that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
                    lappend found $inst
                } elseif {[is_buffer $inst]} {
                    lappend further [output_net $inst]
                }
            }
        }
        set nets $further
    }
    return $found
}

# the flop that drives a net through buffers
proc driving_flop {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[is_scan_flop $driver]} { return $driver }
        if {![is_buffer $driver]} { return "" }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

set in_chain [dict create]
foreach {index clock} $scan_chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set forks 0
    while {$net ne "NULL"} {
        set next [scan_loads $net]
        if {[llength $next] > 1} { incr forks }
        set next [lindex $next 0]
        if {$next eq "" || [dict exists $in_chain $next]} break
        dict set in_chain $next $index
        dict set clocks [clock_port $next] 1
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    set out [driving_flop [[$block findBTerm "scan_out\[$index\]"] getNet]]
    check [expr {$last ne "" && $out eq $last && $forks == 0}] "chain $index ends at scan_out\[$index\] after $length flops"
    check [expr {[dict keys $clocks] eq [list $clock]}] "chain $index on [dict keys $clocks], planned $clock"
    if {$last ne ""} {
        check [expr {[sole_follower $last $clock] eq ""}] "chain $index does not end on a synchronizer's first stage"
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr flops }
}
check [expr {[dict size $in_chain] == $flops}] "[dict size $in_chain] of $flops scan flops in the eight chains"
# spare flops stand outside the chains
set plain 0
set spares 0
set loose 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spares
        if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} { incr loose }
        continue
    }
    if {[scan_twin [[$inst getMaster] getName]] ne ""} { incr plain }
}
check [expr {$plain == 0}] "$plain flops without scan"
set planned 0
foreach {unit clusters} $spare_clusters {
    set per_cluster 1
    foreach {master count} $spare_set { incr per_cluster $count }
    incr planned [expr {$clusters * $per_cluster}]
}
check [expr {$spares == $planned && $loose == 0}] "$spares spare cells with their tie cells, $planned planned, $loose gates without dont_touch"
set enable [[$block findBTerm scan_en] getNet]
set enable_loads [llength [$enable getITerms]]
check [expr {$enable_loads < 100}] "scan_en drives $enable_loads pins, the rest through its buffer tree"

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
