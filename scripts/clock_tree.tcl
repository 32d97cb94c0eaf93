# TREE_DB names a routed database, TREE_CORNER slow, typical or fast, TREE_SPEF that corner's parasitics; TREE_CLOCKS
# lists the clock ports to trace (clk_core and clk_reg by default)
source flow/lib/common.tcl

proc stop {message} {
    puts "clock tree: FAIL  $message"
    exit 1
}

proc say {text} {
    puts "clock tree: $text"
}

set corner $::env(TREE_CORNER)
set clocks [expr {[info exists ::env(TREE_CLOCKS)] ? $::env(TREE_CLOCKS) : {clk_core clk_reg}}]
set libraries [dict create slow $::env(SLOW_LIB) typical $::env(TYPICAL_LIB) fast $::env(FAST_LIB)]
if {![dict exists $libraries $corner]} {
    stop "no corner $corner"
}
foreach name {TREE_DB TREE_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        stop "cannot read $name [expr {[info exists ::env($name)] ? $::env($name) : {(unset)}}]"
    }
}

# one corner alone
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty [dict get $libraries $corner]
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    read_db $::env(TREE_DB)
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    read_spef $::env(TREE_SPEF)
} message]} {
    stop "cannot read the layout or its parasitics: $message"
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        dict set unannotated [string map {\\ {}} $pin] 1
    }
}

set block [ord::get_db_block]

# the middle of the early and late arrival of a rising edge, as the clock report takes it
proc arrival {pin} {
    set pin [get_pins $pin]
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc port_arrival {name} {
    set port [get_ports $name]
    return [expr {([get_property $port arrival_max_rise] + [get_property $port arrival_min_rise]) / 2}]
}

proc short_cell {master} {
    regsub {^sky130_fd_sc_hd__} $master {} master
    return $master
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_gate {master} {
    return [string match *dlclkp* $master]
}

# routed length from a net's driver to each of its sinks, along its wire; the key is instance/pin, or the port's name
proc wire_lengths {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        stop "net [$net getName] has no routing"
    }

    # points of the wire as a graph of segments, vias joining the layers at one point
    set neighbours [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set point "$x,$y"
            if {$previous ne "" && $previous ne $point} {
                dict lappend neighbours $previous $point
                dict lappend neighbours $point $previous
            } elseif {![dict exists $neighbours $point]} {
                dict set neighbours $point {}
            }
            set previous $point
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set previous ""
        }
    }
    $decoder -delete
    if {![dict size $neighbours]} {
        stop "net [$net getName] has an empty wire"
    }

    # a path may begin inside another's segment rather than at one of its points: such a point joins both ends
    set segments {}
    dict for {point others} $neighbours {
        foreach other $others {
            if {$point < $other} {
                lappend segments [list {*}[split $point ,] {*}[split $other ,]]
            }
        }
    }
    foreach point [dict keys $neighbours] {
        lassign [split $point ,] x y
        foreach segment $segments {
            lassign $segment x0 y0 x1 y1
            if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
                    || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
                foreach end [list "$x0,$y0" "$x1,$y1"] {
                    dict lappend neighbours $point $end
                    dict lappend neighbours $end $point
                }
            }
        }
    }

    # each pin at the wire's point nearest to its shape
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm isOutputSignal] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [$bterm getName] [expr {[$bterm getIoType] eq "OUTPUT"}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set nearest [dict create]
    set source ""
    foreach pin $pins {
        lassign $pin name output x0 y0 x1 y1
        set best ""
        set best_gap 0
        foreach point [dict keys $neighbours] {
            lassign [split $point ,] x y
            set gap [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
            if {$best eq "" || $gap < $best_gap} {
                set best $point
                set best_gap $gap
            }
        }
        dict set nearest $name [list $best $best_gap]
        # the port drives the trunk's first net, a cell output every other net
        if {($output && [string match */* $name]) || (!$output && ![string match */* $name])} {
            set source $name
        }
    }
    if {$source eq ""} {
        stop "net [$net getName] has no driver"
    }

    # shortest distances from the driver's point; a routed wire is a tree but for an occasional ring, so this settles fast
    lassign [dict get $nearest $source] start start_gap
    set distance [dict create $start 0]
    set queue [list $start]
    while {[llength $queue]} {
        set point [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign [split $point ,] x y
        set here [dict get $distance $point]
        foreach other [dict get $neighbours $point] {
            lassign [split $other ,] u v
            set length [expr {$here + abs($u - $x) + abs($v - $y)}]
            if {![dict exists $distance $other] || $length < [dict get $distance $other]} {
                dict set distance $other $length
                lappend queue $other
            }
        }
    }

    set lengths [dict create]
    dict for {name entry} $nearest {
        if {$name eq $source} continue
        lassign $entry point gap
        if {![dict exists $distance $point]} {
            stop "net [$net getName] does not reach $name"
        }
        dict set lengths $name [microns [expr {[dict get $distance $point] + $gap + $start_gap}]]
    }
    return $lengths
}

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "no clock port $clock in [$block getName]"
    }
    if {[get_clocks -quiet $clock] eq ""} {
        stop "the constraints define no clock $clock"
    }

    # the tree, breadth first from the port: cells that pass the clock on, and the flops and SRAM pins that end it
    set cells [dict create]
    set order {}
    set sinks {}
    set nets [list [list [$bterm getNet] "" 0]]
    set tree_wire 0
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net parent level
            set lengths [wire_lengths $net]
            incr tree_wire [[$net getWire] getLength]
            set driver_pin [expr {$parent eq "" ? $clock : "$parent/[dict get $cells $parent output]"}]
            if {[dict exists $unannotated [plain $driver_pin]]} {
                stop "the parasitics leave $driver_pin on [$net getName] unannotated"
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                set master [$inst getMaster]
                set pin_name [[$iterm getMTerm] getName]
                set length [dict get $lengths $name/$pin_name]
                if {[$master isBlock]} {
                    lappend sinks [list $name/$pin_name sram $parent $level $length]
                    continue
                }
                if {[$master isSequential] && ![is_gate [$master getName]]} {
                    lappend sinks [list $name/$pin_name flop $parent $level $length]
                    continue
                }
                set output ""
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set output $other
                    }
                }
                # antenna diodes sit on the tree's nets but pass nothing on
                if {$output eq ""} continue
                dict set cells $name [dict create master [$master getName] level [expr {$level + 1}] parent $parent \
                    input $pin_name output [[$output getMTerm] getName] length $length children {} \
                    location [centre $inst]]
                if {$parent ne ""} {
                    dict update cells $parent entry { dict lappend entry children $name }
                }
                lappend order $name
                lappend next [list [$output getNet] $name [expr {$level + 1}]]
            }
        }
        set nets $next
    }

    set root ""
    foreach name $order {
        if {[string match ${clock}_root* $name]} {
            set root $name
        }
    }
    if {$root eq ""} {
        stop "no planted root ${clock}_root on the tree of $clock"
    }
    set root_level [dict get $cells $root level]
    set flops [lsearch -all -inline -index 1 $sinks flop]
    if {![llength $flops]} {
        stop "$clock reaches no flop"
    }

    # delay and wire length up to each cell's output, by part: port to root (the root's input), then below the root
    set parts {trunk buffer gate wire}
    set totals [dict create]
    set port_time [port_arrival $clock]
    foreach name $order {
        dict with cells $name {}
        set input_time [arrival $name/$input]
        set output_time [arrival $name/$output]
        set before [expr {$parent eq "" ? $port_time : [arrival $parent/[dict get $cells $parent output]]}]
        set sum [expr {$parent eq "" ? [dict create trunk 0 buffer 0 gate 0 wire 0 from_port 0 from_root 0] \
            : [dict get $totals $parent]}]
        set wire_delay [expr {$input_time - $before}]
        set cell_delay [expr {$output_time - $input_time}]
        set into [expr {$level <= $root_level ? "trunk" : "wire"}]
        dict set sum $into [expr {[dict get $sum $into] + $wire_delay}]
        set part [expr {$level < $root_level ? "trunk" : ([is_gate $master] ? "gate" : "buffer")}]
        dict set sum $part [expr {[dict get $sum $part] + $cell_delay}]
        dict set sum from_port [expr {[dict get $sum from_port] + $length}]
        dict set sum from_root [expr {$level > $root_level ? [dict get $sum from_root] + $length : 0.0}]
        dict set totals $name $sum
        dict set cells $name wire_delay $wire_delay
        dict set cells $name cell_delay $cell_delay
        dict set cells $name arrival $output_time
        dict set cells $name slew [get_property [get_pins $name/$input] slew_max_rise]
    }

    set sink_totals {}
    foreach sink $sinks {
        lassign $sink pin kind parent level length
        if {$parent eq ""} {
            stop "$pin sits on the port's own net"
        }
        set sum [dict get $totals $parent]
        set time [arrival $pin]
        set wire_delay [expr {$time - [arrival $parent/[dict get $cells $parent output]]}]
        set into [expr {[dict get $cells $parent level] < $root_level ? "trunk" : "wire"}]
        dict set sum $into [expr {[dict get $sum $into] + $wire_delay}]
        dict set sum from_port [expr {[dict get $sum from_port] + $length}]
        dict set sum from_root [expr {[dict get $sum from_root] + $length}]
        lappend sink_totals [list $pin $kind $parent $level $time $sum $length $wire_delay]
    }

    # flops below each cell, counted from the leaves up
    set below [dict create]
    foreach sink $sink_totals {
        lassign $sink pin kind parent
        if {$kind eq "flop"} {
            dict incr below $parent
        }
    }
    foreach name [lreverse $order] {
        dict incr below $name 0
        set parent [dict get $cells $name parent]
        if {$parent ne ""} {
            dict incr below $parent [dict get $below $name]
        }
    }

    set flop_totals [lsearch -all -inline -index 1 $sink_totals flop]
    set sram_totals [lsearch -all -inline -index 1 $sink_totals sram]
    set times [lmap sink $flop_totals { lindex $sink 4 }]
    set sorted [lsort -real $times]
    set buffer_count 0
    set gate_count 0
    foreach name $order {
        if {[is_gate [dict get $cells $name master]]} { incr gate_count } else { incr buffer_count }
    }
    set depths [lsort -integer -unique [lmap sink $flop_totals { lindex $sink 3 }]]
    set leaves [lsort -unique [lmap sink $flop_totals { lindex $sink 2 }]]
    say [format "%s at %s, %d flops and %d SRAM clock pins, %d buffers and %d clock gates, flops %s cells from the port" \
        $clock $corner [llength $flop_totals] [llength $sram_totals] $buffer_count $gate_count \
        [expr {[llength $depths] > 1 ? "[lindex $depths 0] to [lindex $depths end]" : [lindex $depths 0]}]]
    say [format "%s at %s, %d cells drive flops, %.1f flops each, %.0f um of clock wire" $clock $corner \
        [llength $leaves] [expr {double([llength $flop_totals]) / [llength $leaves]}] [microns $tree_wire]]
    say [format "%s at %s, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $clock $corner \
        [lindex $sorted 0] [lindex $sorted end] [mean $times] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]

    # leaves: how many flops each drives, and how far apart they lie (half perimeter of their box)
    set leaf_flops [dict create]
    foreach sink $flop_totals {
        lassign [split [lindex $sink 0] /] flop
        dict lappend leaf_flops [lindex $sink 2] [centre [$block findInst $flop]]
    }
    set bins {1 5 10 15 20 25}
    set counts [dict create]
    set spans {}
    set gated 0
    dict for {leaf places} $leaf_flops {
        set size [llength $places]
        set bin [lindex $bins 0]
        foreach edge $bins {
            if {$size >= $edge} { set bin $edge }
        }
        dict incr counts $bin
        set xs [lmap place $places {lindex $place 0}]
        set ys [lmap place $places {lindex $place 1}]
        lappend spans [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[is_gate [dict get $cells $leaf master]]} { incr gated }
        set parent [dict get $cells $leaf parent]
        while {$parent ne "" && ![is_gate [dict get $cells $parent master]]} {
            set parent [dict get $cells $parent parent]
        }
        if {$parent ne ""} { incr gated }
    }
    set spans [lsort -real $spans]
    say [format "%s leaves: %s; flops of a leaf span %.0f um at the median, %.0f um at the 90th percentile; %d leaves behind a clock gate" \
        $clock [join [lmap edge $bins {
            set next [lindex $bins [expr {[lsearch $bins $edge] + 1}]]
            format "%d drive %s" [expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}] \
                [expr {$next eq "" ? "$edge or more" : ($next - 1 == $edge ? $edge : "$edge to [expr {$next - 1}]")}]
        }] ", "] [lindex $spans [expr {[llength $spans] / 2}]] [lindex $spans [expr {[llength $spans] * 9 / 10}]] $gated]

    # levels: what each holds, and what each adds on the way down
    set fanout [dict create]
    foreach name $order {
        dict set fanout $name [llength [dict get $cells $name children]]
    }
    foreach sink $sinks {
        dict incr fanout [lindex $sink 2]
    }
    say [format "%s levels: %-5s %-80s %-16s %7s %8s %8s" $clock level cells "ending here" fanout cell_ns wire_ns]
    set top_level [tcl::mathfunc::max {*}[lmap name $order { dict get $cells $name level }]]
    for {set level 1} {$level <= $top_level} {incr level} {
        set kinds [dict create]
        set cell_delays {}
        set wire_delays {}
        set fanouts {}
        foreach name $order {
            if {[dict get $cells $name level] != $level} continue
            dict incr kinds [short_cell [dict get $cells $name master]]
            lappend fanouts [dict get $fanout $name]
            lappend cell_delays [dict get $cells $name cell_delay]
            lappend wire_delays [dict get $cells $name wire_delay]
        }
        set ending 0
        set ending_srams 0
        foreach sink $sink_totals {
            if {[lindex $sink 3] != $level} continue
            if {[lindex $sink 1] eq "flop"} { incr ending } else { incr ending_srams }
        }
        set text {}
        foreach kind [lsort [dict keys $kinds]] {
            lappend text "[dict get $kinds $kind] $kind"
        }
        set ends [expr {$ending || $ending_srams ? "$ending flops[expr {$ending_srams ? ", $ending_srams SRAM" : ""}]" : ""}]
        say [format "%s levels: %-5d %-80s %-16s %7.1f %8.3f %8.3f" $clock $level [join $text {, }] $ends \
            [mean $fanouts] [mean $cell_delays] [mean $wire_delays]]
    }
    set single 0
    set below_root 0
    foreach name $order {
        if {[dict get $cells $name level] <= $root_level || [is_gate [dict get $cells $name master]]} continue
        incr below_root
        if {[dict get $fanout $name] == 1} { incr single }
    }
    say [format "%s levels: %d of the %d buffers below the root drive one pin" $clock $single $below_root]

    # trunk: each cell from the port to the root
    say [format "%s trunk: %-5s %-36s %-10s %-16s %9s %8s %8s %8s %8s" $clock level cell type "at (um)" wire_um \
        slew_ns wire_ns cell_ns out_ns]
    foreach name $order {
        dict with cells $name {}
        if {$level > $root_level} break
        lassign $location x y
        say [format "%s trunk: %-5d %-36s %-10s %-16s %9.0f %8.3f %8.3f %8.3f %8.3f" $clock $level [plain $name] \
            [short_cell $master] [format "%.0f, %.0f" $x $y] $length $slew $wire_delay $cell_delay $arrival]
    }
    lassign [dict get $cells $root location] root_x root_y
    say [format "%s trunk: root %s (%s) at %.0f, %.0f um, %.0f um of wire from the port, input at %.3f ns" $clock \
        [plain $root] [short_cell [dict get $cells $root master]] $root_x $root_y \
        [dict get $totals $root from_port] [arrival $root/[dict get $cells $root input]]]

    # clock gates: where each sits and what it drives
    if {$gate_count} {
        say [format "%s gates: %-34s %-10s %5s %-16s %8s %8s %7s %7s %7s" $clock gate type level "at (um)" in_ns \
            cell_ns buffers levels flops]
    }
    set units [dict create]
    set gated_sinks [dict create]
    foreach name $order {
        dict with cells $name {}
        if {![is_gate $master]} continue
        set buffers 0
        set stack $children
        while {[llength $stack]} {
            set child [lindex $stack 0]
            set stack [lrange $stack 1 end]
            incr buffers
            lappend stack {*}[dict get $cells $child children]
        }
        set gate_level $level
        set depths {}
        foreach sink $sink_totals {
            set cell [lindex $sink 2]
            while {$cell ne "" && $cell ne $name} {
                set cell [dict get $cells $cell parent]
            }
            if {$cell eq $name} {
                lappend depths [expr {[lindex $sink 3] - $gate_level}]
                dict set gated_sinks [lindex $sink 0] 1
            }
        }
        set depths [lsort -integer -unique $depths]
        if {![regexp {(?:^|\.)(u_[^.]+)} $name -> unit]} {
            set unit [lindex [split $name .] 0]
        }
        dict lappend units $unit [dict get $below $name]
        lassign $location x y
        say [format "%s gates: %-34s %-10s %5d %-16s %8.3f %8.3f %7d %7s %7d" $clock [plain [regsub {\.u_cell$} $name {}]] \
            [short_cell $master] $level [format "%.0f, %.0f" $x $y] [arrival $name/$input] $cell_delay $buffers \
            [join [lsort -unique [list [lindex $depths 0] [lindex $depths end]]] -] [dict get $below $name]]
    }
    dict for {unit counts} $units {
        say [format "%s gates: %s has %d, driving %d flops" $clock $unit [llength $counts] [tcl::mathop::+ {*}$counts]]
    }
    set gated 0
    foreach count [dict values $units] { incr gated [tcl::mathop::+ {*}$count] }
    if {$gate_count} {
        say [format "%s gates: %d of %d flops behind a gate" $clock $gated [llength $flop_totals]]
        foreach label {gated free-running} {
            set depths {}
            foreach sink $flop_totals {
                if {[dict exists $gated_sinks [lindex $sink 0]] == ($label eq "gated")} {
                    lappend depths [lindex $sink 3]
                }
            }
            set depths [lsort -integer $depths]
            say [format "%s gates: %s flops %d to %d cells from the port, %.2f on average" $clock $label \
                [lindex $depths 0] [lindex $depths end] [mean $depths]]
        }
    }

    # the split of the insertion delay, at the latest flop and over all flops
    set worst [lindex [lsort -real -decreasing -index 4 $flop_totals] 0]
    set longest [lindex $flop_totals 0]
    foreach sink $flop_totals {
        if {[dict get [lindex $sink 5] from_root] > [dict get [lindex $longest 5] from_root]} {
            set longest $sink
        }
    }
    set means [dict create]
    foreach part [concat $parts from_port from_root] {
        dict set means $part [mean [lmap sink $flop_totals { dict get [lindex $sink 5] $part }]]
    }
    foreach label {worst mean} sum [list [lindex $worst 5] $means] \
            time [list [lindex $worst 4] [mean $times]] {
        set parts_sum [expr {[dict get $sum trunk] + [dict get $sum buffer] + [dict get $sum gate] + [dict get $sum wire]}]
        if {abs($parts_sum + $port_time - $time) > 0.001} {
            stop [format "%s %s: the parts add up to %.3f ns, not %.3f ns" $clock $label $parts_sum $time]
        }
        say [format "%s split: %-5s %.3f ns = port to root %.3f + buffers %.3f + gates %.3f + wires %.3f ns, wire %.0f um from the root" \
            $clock $label $time [dict get $sum trunk] [dict get $sum buffer] [dict get $sum gate] [dict get $sum wire] \
            [dict get $sum from_root]]
    }
    say [format "%s split: latest flop %s, %d cells from the port" $clock [plain [lindex $worst 0]] [lindex $worst 3]]
    say [format "%s split: longest wire %.0f um from the root (%.0f um from the port) to %s, at %.3f ns" $clock \
        [dict get [lindex $longest 5] from_root] [dict get [lindex $longest 5] from_port] [plain [lindex $longest 0]] \
        [lindex $longest 4]]

    # the latest flop's path, stage by stage
    set path {}
    for {set name [lindex $worst 2]} {$name ne ""} {set name [dict get $cells $name parent]} {
        set path [linsert $path 0 $name]
    }
    say [format "%s path: %-5s %-44s %-10s %-16s %9s %8s %8s %8s" $clock level cell type "at (um)" wire_um \
        wire_ns cell_ns out_ns]
    foreach name $path {
        dict with cells $name {}
        lassign $location x y
        say [format "%s path: %-5d %-44s %-10s %-16s %9.0f %8.3f %8.3f %8.3f" $clock $level [plain $name] \
            [short_cell $master] [format "%.0f, %.0f" $x $y] $length $wire_delay $cell_delay $arrival]
    }
    lassign $worst pin kind parent level time sum length wire_delay
    say [format "%s path: %-5s %-44s %-10s %-16s %9.0f %8.3f %8s %8.3f" $clock flop [plain $pin] "" "" $length \
        $wire_delay "" $time]
}

say "all read"
