# sinks of one net: register clock pins, SRAM clock pins and clock gates, each as {iterm x y}
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [centre_of [$iterm getInst]] x y
        }
        lappend sinks [list $iterm $x $y [pin_load $iterm]]
    }
    return $sinks
}

# input capacitance of a pin at the slow corner, in fF
proc pin_load {iterm} {
    set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set pins [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pins]} {
        fail "no timing view of $name"
    }
    return [expr {1000.0 * [get_property [lindex $pins 0] capacitance]}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *clkbuf* $master] || [string match *clkdlybuf* $master] || [is_clock_gate $inst]}]
}

proc span {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# length of a minimum spanning tree over the points and their centre (dbu), or the driver's place where it is fixed,
# as an estimate of a net's wire
set tree_anchor {}

proc spanning_length {points} {
    global tree_anchor
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set nodes [list [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]]
    if {[llength $tree_anchor]} {
        set nodes [list $tree_anchor]
    }
    foreach point $points {
        lappend nodes [lrange $point 1 2]
    }
    set count [llength $nodes]
    set best [lrepeat $count Inf]
    set done [lrepeat $count 0]
    lset best 0 0
    set length 0
    for {set step 0} {$step < $count} {incr step} {
        set pick -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && ($pick < 0 || [lindex $best $i] < [lindex $best $pick])} {
                set pick $i
            }
        }
        lset done $pick 1
        set length [expr {$length + [lindex $best $pick]}]
        lassign [lindex $nodes $pick] x y
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i]} continue
            lassign [lindex $nodes $i] u v
            set gap [expr {abs($u - $x) + abs($v - $y)}]
            if {$gap < [lindex $best $i]} {
                lset best $i $gap
            }
        }
    }
    return $length
}

# load of a net over the points, in fF: its wire and the pins' capacitance, the fourth field of each point
proc group_load {points} {
    global tree_wire_cap
    set load [expr {[microns [spanning_length $points]] * $tree_wire_cap}]
    foreach point $points {
        set load [expr {$load + [lindex $point 3]}]
    }
    return $load
}

# groups of at most $size points with at most $load fF on the net that drives them, by cuts across the longer side of
# their box that leave each part a whole number of groups
proc split_groups {points size load} {
    set count [llength $points]
    if {$count == 1 || ($count <= $size && [group_load $points] <= $load)} {
        return [list $points]
    }
    lassign [span $points] x0 y0 x1 y1
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set cut [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]
    return [concat [split_groups [lrange $sorted 0 $cut-1] $size $load] \
                   [split_groups [lrange $sorted $cut end] $size $load]]
}

# groups of the clusters that placement formed and drew together, each split where it is over the leaf's limits;
# sinks of no cluster are grouped as before
proc cluster_groups {clock sinks file_name} {
    global tree_leaf_size tree_leaf_load
    set cluster_of [dict create]
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        lassign [split $line " "] name index inst
        if {$name eq $clock} {
            dict set cluster_of $inst $index
        }
    }
    close $file
    set members [dict create]
    set others {}
    foreach sink $sinks {
        set inst [[[lindex $sink 0] getInst] getName]
        if {[dict exists $cluster_of $inst]} {
            dict lappend members [dict get $cluster_of $inst] $sink
        } else {
            lappend others $sink
        }
    }
    set load [expr {[info exists ::tree_cluster_load] ? $::tree_cluster_load : $tree_leaf_load}]
    set groups {}
    dict for {index group} $members {
        lappend groups {*}[split_groups $group $tree_leaf_size $load]
    }
    set rest [expr {[llength $others] ? [split_groups $others $tree_leaf_size $tree_leaf_load] : {}}]
    puts [format "tree: %s has %d sinks in %d clusters from placement under %d leaves and %d in none under %d leaves" \
        $clock [expr {[llength $sinks] - [llength $others]}] [dict size $members] [llength $groups] [llength $others] \
        [llength $rest]]
    return [list $groups $rest]
}

# a buffer at the centre of a group of sinks, driving them from a net of its own; returns {iterm x y} of its input
proc drive_group {block group master name} {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {round(double($sum_x) / [llength $group])}]
    set y [expr {round(double($sum_y) / [llength $group])}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm X] connect $net
    return [list [$inst findITerm A] $x $y [pin_load [$inst findITerm A]]]
}

# groups of the top level, each driven from the root's place
proc root_groups {root inputs} {
    global tree_anchor tree_root_size tree_root_load
    set tree_anchor [centre_of $root]
    set groups [split_groups $inputs $tree_root_size $tree_root_load]
    set tree_anchor {}
    return $groups
}

# the cells and nets of a clock's tree, from its port through buffers and gates
proc tree_objects {clock} {
    set cells {}
    set nets {}
    set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![is_tree_cell $inst]} continue
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [list $cells $nets]
}

# a copy of a clock gate on the same enables, placed at x y, with an output net of its own
proc clone_gate {gate name x y} {
    set block [ord::get_db_block]
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    return $clone
}

proc place_at_centre {inst group} {
    set sum_x 0
    set sum_y 0
    foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set x [expr {round(double($sum_x) / [llength $group])}]
    set y [expr {round(double($sum_y) / [llength $group])}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return [list $x $y]
}

# the tree of one clock under its root net: leaf buffers over clusters of registers and SRAM pins in each domain (the
# root's own and each gate's) and a level of branch buffers over them; over the root's branches one more level, and
# over each gate's branches the gate itself, copied where its branches are more than one gate can drive, so that the
# gate's branch carries its buffers; then levels of branch buffers up to the root, so that every register is the same
# number of cells below the root
proc build_planned_tree {clock root_net} {
    global tree_leaf_size tree_leaf_load tree_branch_size tree_branch_load tree_upper_load tree_root_size tree_root_load tree_roots tree_gate_size tree_gate_load
    global tree_leaf_buffer tree_branch_buffer tree_gate_cell
    set block [ord::get_db_block]

    # domains: the root's registers, and behind each gate its own
    set gates {}
    set root_sinks {}
    set macro_sinks {}
    foreach sink [net_sinks $root_net] {
        set inst [[lindex $sink 0] getInst]
        if {[is_clock_gate $inst]} {
            lappend gates $inst
        } elseif {[[$inst getMaster] isBlock]} {
            lappend macro_sinks $sink
        } else {
            lappend root_sinks $sink
        }
    }
    set domains [list $root_net $root_sinks]
    foreach gate $gates {
        lappend domains [[$gate findITerm GCLK] getNet] [net_sinks [[$gate findITerm GCLK] getNet]]
    }

    # leaves of each domain, then the level above them
    set index 0
    set branch_inputs {}
    set leaves 0
    set registers 0
    set clones 0
    dict for {net sinks} $domains {
        set inputs {}
        set cluster_count 0
        if {[info exists ::tree_clusters] && $net eq $root_net} {
            lassign [cluster_groups $clock $sinks $::tree_clusters] groups rest
            set cluster_count [llength $groups]
            lappend groups {*}$rest
        } else {
            set groups [split_groups $sinks $tree_leaf_size $tree_leaf_load]
        }

        # each SRAM clock pin on a leaf of its own, which is then trimmed to the registers' arrival; where a grade
        # sets tree_macro_high, the leaf stands beside the branches over the registers' leaves, so that it arrives
        # early and is delayed to the registers by its size and a cell ahead, since a late pin could not be mended
        set macro_inputs {}
        if {$net eq $root_net} {
            foreach sink $macro_sinks {
                if {[info exists ::tree_macro_high]} {
                    set input [drive_group $block [list $sink] $tree_leaf_buffer ${clock}_leaf_[incr index]]
                    [lindex $input 0] connect $net
                    lappend macro_inputs $input
                    incr leaves
                    incr registers
                } else {
                    lappend groups [list $sink]
                }
            }
        }
        foreach group $groups {
            set kind [expr {[incr cluster_count -1] >= 0 ? "cluster" : "leaf"}]
            set input [drive_group $block $group $tree_leaf_buffer ${clock}_${kind}_[incr index]]
            [lindex $input 0] connect $net
            lappend inputs $input
            incr leaves
            incr registers [llength $group]
        }
        # a level of branch buffers over the leaves of each domain
        set branches {}
        foreach group [split_groups $inputs $tree_branch_size $tree_branch_load] {
            set input [drive_group $block $group $tree_branch_buffer ${clock}_branch2_[incr index]]
            [lindex $input 0] connect $net
            lappend branches $input
        }
        set branches [concat $branches $macro_inputs]

        # the root's branches under one more level, to stand as deep as the gates' branches
        if {$net eq $root_net} {
            foreach group [split_groups $branches $tree_branch_size $tree_upper_load] {
                lappend branch_inputs [drive_group $block $group $tree_branch_buffer ${clock}_branch3_[incr index]]
            }
            continue
        }

        # the gate and its copies, each at the centre of its branches
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        $gate swapMaster [[ord::get_db] findMaster $tree_gate_cell]
        set copy 0
        foreach group [split_groups $branches $tree_gate_size $tree_gate_load] {
            if {$copy == 0} {
                set driver $gate
            } else {
                set driver [clone_gate $gate [$gate getName]_copy$copy 0 0]
                incr clones
                foreach input $group {
                    set iterm [lindex $input 0]
                    $iterm disconnect
                    $iterm connect [[$driver findITerm GCLK] getNet]
                }
            }
            lassign [place_at_centre $driver $group] x y
            lappend branch_inputs [list [$driver findITerm CLK] $x $y [pin_load [$driver findITerm CLK]]]
            incr copy
        }
    }
    puts [format "tree: %s has %d registers and SRAM pins under %d leaves, %.1f each, %d gates and %d copies of them" \
        $clock $registers $leaves [expr {double($registers) / $leaves}] [llength $gates] $clones]

    # branch levels up to the root, each over the level below; where the level below lies too far apart for the load
    # that a buffer may drive, the limit is raised until the level has fewer inputs than the one below
    set level 3
    set root [[lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    while {[llength [root_groups $root $branch_inputs]] > $tree_roots} {
        incr level
        set inputs {}
        set load $tree_upper_load
        while {1} {
            set groups [split_groups $branch_inputs $tree_branch_size $load]
            if {[llength $groups] < [llength $branch_inputs]} break
            set load [expr {$load * 1.5}]
        }
        foreach group $groups {
            lappend inputs [drive_group $block $group $tree_branch_buffer ${clock}_branch${level}_[incr index]]
        }
        puts [format "tree: %s level %d has %d branch buffers over %d inputs, at most %.0f fF each" $clock $level \
            [llength $inputs] [llength $branch_inputs] $load]
        set branch_inputs $inputs
    }

    # the root and its copies beside it on the trunk, one for each group of the top level
    set trunk [[$root findITerm A] getNet]
    set copy 0
    foreach group [root_groups $root $branch_inputs] {
        if {$copy == 0} {
            set net $root_net
        } else {
            set twin [odb::dbInst_create $block [$root getMaster] [$root getName]_copy$copy]
            $twin setLocation {*}[$root getLocation]
            $twin setPlacementStatus PLACED
            [$twin findITerm A] connect $trunk
            set net [odb::dbNet_create $block [$root getName]_copy${copy}_clock]
            $net setSigType CLOCK
            [$twin findITerm X] connect $net
        }
        foreach input $group {
            set iterm [lindex $input 0]
            $iterm disconnect
            $iterm connect $net
        }
        incr copy
    }
    puts "tree: $clock has $copy root buffers on its trunk, [expr {$level + 1}] cells from the trunk to a register"
}

# spread of a clock's arrival at its registers and SRAM clock pins, latest corner, rising edge
proc report_arrivals {clock} {
    set values {}
    lassign [tree_objects $clock] cells nets
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    set values [lsort -real $values]
    set count [llength $values]
    puts [format "tree: %s arrives at %d pins from %.3f to %.3f ns, median %.3f, middle 90%% from %.3f to %.3f ns" $clock \
        $count [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 2}]] \
        [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count * 19 / 20}]]]
}

# cells of a clock's tree by their depth below the pin buffer
proc tree_levels {clock} {
    set levels [dict create]
    set block [ord::get_db_block]
    set pin_net [[$block findBTerm $clock] getNet]
    set queue [list [list $pin_net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} continue
            dict lappend levels $depth $inst
            set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]]
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
    }
    return $levels
}

proc cell_input {inst} {
    return [get_pins [$inst getName]/[expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

# the register and SRAM clock pins below a tree cell
proc cell_sinks {inst} {
    set sinks {}
    set queue [list [[$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[is_tree_cell $sink]} {
                lappend queue [[$sink findITerm [expr {[is_clock_gate $sink] ? "GCLK" : "X"}]] getNet]
            } else {
                lappend sinks [get_pins [$sink getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# mean delay from a tree cell's input to the registers below it
proc subtree_delay {inst sinks} {
    set sum 0.0
    foreach pin $sinks {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $sinks] - [get_property [cell_input $inst] arrival_max_rise]}]
}

proc cell_sizes {inst leaf_level} {
    global tree_buffer_sizes tree_leaf_sizes tree_gate_sizes
    if {[is_clock_gate $inst]} {
        return $tree_gate_sizes
    }
    if {[info exists ::tree_cluster_sizes] && [string match *_cluster_* [$inst getName]]} {
        return $::tree_cluster_sizes
    }
    return [expr {$leaf_level ? $tree_leaf_sizes : $tree_buffer_sizes}]
}

# the slew at the register clock pins that a tree cell drives, 0 for none
proc register_pin_slew {inst} {
    set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]]
    set slew 0.0
    foreach iterm [[$output getNet] getITerms] {
        set sink [$iterm getInst]
        if {![$iterm isInputSignal] || [is_tree_cell $sink] || [[$sink getMaster] isBlock]} continue
        set slew [expr {max($slew, [get_property [get_pins [$sink getName]/[[$iterm getMTerm] getName]] slew_max_rise])}]
    }
    return $slew
}

# a size holds the leaves' slew at its output and, where a grade sets tree_pin_slew, at its register pins
proc slew_held {inst} {
    global tree_leaf_slew
    if {[output_slew $inst] > $tree_leaf_slew} {
        return 0
    }
    return [expr {![info exists ::tree_pin_slew] || [register_pin_slew $inst] <= $::tree_pin_slew}]
}

proc output_slew {inst} {
    set output [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]
    return [get_property [get_pins [$inst getName]/$output] slew_max_rise]
}

# each level's cells are sized, from the leaves up, to the slowest size whose delay to the registers below stays within
# the level's target: the delay that the strongest size reaches at the level's given share, so that branches lighter
# than the level's heavier ones stop arriving early; leaves also keep their slew at the registers
proc balance_tree {clock} {
    global tree_balance_share tree_leaf_slew tree_branch_slew tree_buffer_sizes tree_leaf_sizes tree_gate_sizes
    set levels [tree_levels $clock]
    set resized 0
    foreach depth [lsort -integer -decreasing [dict keys $levels]] {
        if {$depth == 0} continue
        set cells [lmap inst [dict get $levels $depth] {
            expr {[$inst isDoNotTouch] ? [continue] : $inst}
        }]
        if {![llength $cells]} continue
        set leaf_level [expr {$depth == [lindex [lsort -integer -decreasing [dict keys $levels]] 0]}]

        # fastest delay of each cell, at its strongest size
        set fastest {}
        set sink_lists {}
        foreach inst $cells {
            set sizes [cell_sizes $inst $leaf_level]
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes end]]
            lappend sink_lists [cell_sinks $inst]
        }
        foreach inst $cells sinks $sink_lists {
            lappend fastest [subtree_delay $inst $sinks]
        }
        set sorted [lsort -real $fastest]
        set target [lindex $sorted [expr {min([llength $sorted] - 1, int($tree_balance_share * [llength $sorted]))}]]

        foreach inst $cells fast $fastest sinks $sink_lists {
            if {$fast >= $target} continue
            set sizes [cell_sizes $inst $leaf_level]
            set strongest [lindex $sizes end]
            foreach size [lrange $sizes 0 end-1] {
                $inst swapMaster [[ord::get_db] findMaster $size]
                set slew_limit [expr {$leaf_level ? $tree_leaf_slew : $tree_branch_slew}]
                if {[subtree_delay $inst $sinks] <= $target && [output_slew $inst] <= $slew_limit} {
                    incr resized
                    break
                }
                $inst swapMaster [[ord::get_db] findMaster $strongest]
            }
        }
        puts [format "tree: %s level %d, %d cells, target delay %.3f ns" $clock $depth [llength $cells] $target]
    }
    puts "tree: $clock balanced, $resized cells made smaller"
}

# late arrival of a rising edge at the slow corner; the clock report takes the middle of early and late at one corner,
# which differs from it by the derate's share alone
proc middle_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc tile_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [middle_arrival $pin]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

# each SRAM clock pin's leaf sized to bring the pin nearest to the mean arrival at the flops of its tile, as the clock
# report takes it
proc trim_macro_leaves {clock} {
    global tree_leaf_sizes tree_leaf_slew tree_macro_window tree_macro_delays tile_units unit_registers macro_tiles
    global table_ports table_clock_late

    # an SRAM leaf drives one clock pin, which a grade may let take more slew than a register leaf
    set macro_slew [expr {[info exists ::tree_macro_slew] ? $::tree_macro_slew : $tree_leaf_slew}]
    lassign [tree_objects $clock] cells nets
    set leaves {}
    set flops {}
    foreach inst $cells {
        if {[is_clock_gate $inst]} continue
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[[$sink getMaster] isBlock]} {
                lappend leaves [list $inst $sink [get_pins [$sink getName]/[[$iterm getMTerm] getName]]]
            } elseif {![is_tree_cell $sink]} {
                lappend flops [list [$sink getName] [get_pins [$sink getName]/[[$iterm getMTerm] getName]]]
            }
        }
    }

    # the flops of each tile, by the registers of its units
    set tile_flops [dict create]
    foreach {tile units} $tile_units {
        set pins {}
        foreach flop $flops {
            lassign $flop name pin
            foreach unit $units {
                foreach pattern [dict get $unit_registers $unit] {
                    if {[string match $pattern $name]} {
                        lappend pins $pin
                    }
                }
            }
        }
        dict set tile_flops $tile $pins
    }
    foreach leaf $leaves {
        lassign $leaf inst macro pin
        foreach {pattern name} $macro_tiles {
            if {[string match $pattern [$macro getName]]} {
                set tile $name
            }
        }
        set target [tile_mean [dict get $tile_flops $tile]]
        set target_name "the mean %.3f ns of $tile"

        # a grade with a one-sided table window aims each table port at the middle of what both windows allow: from
        # its loop's sine and cosine registers less the planned lead to them plus revision B's lag at slow, and
        # within the tile's window
        if {[info exists table_clock_late]} {
            foreach {pattern port loop} $table_ports {
                if {![string match $pattern [$macro getName]] || [get_name $pin] ne "clk$port"} continue
                set pins {}
                foreach flop $flops {
                    lassign $flop name flop_pin
                    if {[string match *u_$loop.sine* $name] || [string match *u_$loop.cosine* $name]} {
                        lappend pins $flop_pin
                    }
                }
                set table [tile_mean $pins]
                set early [expr {max($table - $::table_clock_early, $target - $::sram_clock_window)}]
                set late [expr {min($table + [dict get $table_clock_late slow], $target + $::sram_clock_window)}]
                set target [expr {($early + $late) / 2}]
                set target_name "%.3f ns, between the sine and cosine registers of $loop and the mean of $tile"
            }
        }
        set delay ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match *_ahead [[$iterm getInst] getName]]} {
                set delay [$iterm getInst]
            }
        }
        while {1} {
            set best ""
            set best_gap 0
            foreach ahead [expr {$delay eq "" ? {{}} : $tree_macro_delays}] {
                if {$delay ne ""} {
                    $delay swapMaster [[ord::get_db] findMaster $ahead]
                }
                foreach size $tree_leaf_sizes {
                    $inst swapMaster [[ord::get_db] findMaster $size]
                    set gap [expr {[middle_arrival $pin] - $target}]
                    if {[output_slew $inst] <= $macro_slew && ($best eq "" || abs($gap) < abs($best_gap))} {
                        set best [list $size $ahead]
                        set best_gap $gap
                    }
                }
            }
            $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
            if {$delay ne ""} {
                $delay swapMaster [[ord::get_db] findMaster [lindex $best 1]]
            }

            # a pin still early gets a delay cell ahead of its leaf
            if {$best_gap > -$tree_macro_window || $delay ne ""} break
            set delay [insert_ahead $inst [lindex $tree_macro_delays 0]]
        }
        puts [format "tree: %s reaches %s at %+.3f ns from $target_name by %s" $clock \
            [get_full_name $pin] $best_gap $target [join [lmap cell [lreverse $best] {
                expr {$cell eq "" ? [continue] : [regsub {sky130_fd_sc_hd__} $cell {}]}
            }] " behind "]]
    }
}

# registers that an input port reaches, or that reach an output port, through combinational cells alone
proc port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk_|rst_|test_mode|scan_en)} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set seen [dict create]
        set nets [list $net]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {![is_clock_gate $inst]} {
                        dict set found $inst 1
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# leaves whose port registers arrive over the window away from the mean of all port registers of the clock are sized
# back towards it, the early ones with a cell ahead where their size alone cannot get there
proc trim_port_leaves {clock window} {
    trim_leaves $clock [port_registers] $window "port registers"
}

# the leaves of the four loops' registers trimmed towards one mean, so that no stage path of a loop, nor one from loop
# to loop, spans more than twice the window
proc trim_loop_leaves {clock window} {
    global unit_registers
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential] || [is_clock_gate $inst]} continue
        set name [$inst getName]
        dict for {unit patterns} $unit_registers {
            if {![string match loop* $unit]} continue
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend registers $inst
                    break
                }
            }
        }
    }
    trim_leaves $clock $registers $window "loop registers"
}

proc trim_leaves {clock registers window label} {
    global tree_leaf_sizes tree_leaf_slew tree_macro_delays
    lassign [tree_objects $clock] cells nets
    set tree_nets [dict create]
    foreach net $nets {
        dict set tree_nets $net 1
    }
    set leaf_pins [dict create]
    set all {}
    foreach inst $registers {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || ![dict exists $tree_nets [$iterm getNet]]} continue
        set pin [get_pins [$inst getName]/CLK]
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                dict lappend leaf_pins [$driver getInst] $pin
            }
        }
        lappend all $pin
    }
    set target [tile_mean $all]
    set trimmed 0
    dict for {leaf pins} $leaf_pins {
        if {[$leaf isDoNotTouch] || [is_clock_gate $leaf]} continue
        set gap [expr {[tile_mean $pins] - $target}]
        if {abs($gap) <= $window} continue
        set delay ""
        foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match *_ahead [[$iterm getInst] getName]]} {
                set delay [$iterm getInst]
            }
        }
        set original [list [[$leaf getMaster] getName] [expr {$delay eq "" ? "" : [[$delay getMaster] getName]}]]
        while {1} {
            set best ""
            set best_gap 0
            foreach ahead [expr {$delay eq "" ? {{}} : $tree_macro_delays}] {
                if {$delay ne ""} {
                    $delay swapMaster [[ord::get_db] findMaster $ahead]
                }
                foreach size [cell_sizes $leaf 1] {
                    $leaf swapMaster [[ord::get_db] findMaster $size]
                    set gap [expr {[tile_mean $pins] - $target}]
                    if {[slew_held $leaf] && ($best eq "" || abs($gap) < abs($best_gap))} {
                        set best [list $size $ahead]
                        set best_gap $gap
                    }
                }
            }
            # no size keeps the leaf's slew: the leaf stays as it was
            set kept [expr {$best eq ""}]
            if {$kept} {
                set best [list [lindex $original 0] [expr {[lindex $original 1] eq "" ? [lindex $tree_macro_delays 0] : [lindex $original 1]}]]
                puts "tree: [$leaf getName] keeps its size, since no size holds its slew"
            }
            $leaf swapMaster [[ord::get_db] findMaster [lindex $best 0]]
            if {$delay ne ""} {
                $delay swapMaster [[ord::get_db] findMaster [lindex $best 1]]
            }
            if {$best_gap > -$window || $delay ne "" || $kept} break
            set delay [insert_ahead $leaf [lindex $tree_macro_delays 0]]
        }
        incr trimmed
    }
    set gaps [lmap pins [dict values $leaf_pins] {expr {[tile_mean $pins] - $target}}]
    puts [format "tree: %s has %d %s, mean arrival %.3f ns, %d leaves trimmed towards it, leaves now %+.3f to %+.3f ns from it" \
        $clock [llength $all] $label $target $trimmed [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
}

# every leaf, a tree cell that drives register clock pins and no tree cell, sized up one step at a time until the
# slew at those pins is within the limit or it has no larger size; branches stay, since their other leaves and the
# SRAM pins below them would move too
proc repair_tree_slew {clock limit} {
    set levels [tree_levels $clock]
    set resized 0
    set split 0
    set worst 0.0
    foreach depth [lsort -integer [dict keys $levels]] {
        foreach inst [dict get $levels $depth] {
            set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]]
            set branch 0
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} {
                    set branch 1
                }
            }
            if {$branch} continue
            set sizes [cell_sizes $inst 1]
            set index [lsearch $sizes [[$inst getMaster] getName]]
            while {1} {
                set slew [register_pin_slew $inst]
                if {$slew <= $limit || $index < 0 || $index >= [llength $sizes] - 1} break
                incr index
                $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
                incr resized
            }

            # a leaf still over the limit at its largest size has a register far from the rest: that register gets
            # a leaf of its own beside it, on the nearest branch of the same gate
            if {$slew > $limit && ![is_clock_gate $inst]} {
                split_far_register $inst $levels
                incr split
                set slew [register_pin_slew $inst]
            }
            set worst [expr {max($worst, $slew)}]
        }
    }
    puts [format "tree: %s slew at register clock pins at most %.3f ns after %d steps up and %d registers split off, limit %.3f ns" \
        $clock $worst $resized $split $limit]
}

proc split_far_register {leaf levels} {
    global tree_leaf_buffer
    set block [ord::get_db_block]
    lassign [centre_of $leaf] x y
    set far ""
    set distance -1
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal] || [is_tree_cell [$iterm getInst]]} continue
        lassign [centre_of [$iterm getInst]] sink_x sink_y
        if {abs($sink_x - $x) + abs($sink_y - $y) > $distance} {
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            set far $iterm
        }
    }
    lassign [centre_of [$far getInst]] far_x far_y

    # the nearest branch at the level of the leaf's own, behind the same gate
    set gate [gate_above $leaf]
    set branch [[$leaf findITerm A] getNet]
    set parent ""
    foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [$iterm getInst]
        }
    }
    set level ""
    dict for {depth cells} $levels {
        if {$parent in $cells} {
            set level $depth
        }
    }
    set nearest -1
    foreach driver [expr {$level eq "" ? {} : [dict get $levels $level]}] {
        if {[is_clock_gate $driver] || [gate_above $driver] ne $gate} continue
        set net [[$driver findITerm X] getNet]
        set drives_tree 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} {
                set drives_tree 1
            }
        }
        if {!$drives_tree} continue
        lassign [centre_of $driver] driver_x driver_y
        set span [expr {abs($driver_x - $far_x) + abs($driver_y - $far_y)}]
        if {$nearest < 0 || $span < $nearest} {
            set nearest $span
            set branch $net
        }
    }
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $tree_leaf_buffer] [$leaf getName]_far]
    $copy setLocation {*}[[$far getInst] getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $branch
    set net [odb::dbNet_create $block [$copy getName]_clock]
    $net setSigType CLOCK
    [$copy findITerm X] connect $net
    $far disconnect
    $far connect $net
}

# the first clock gate above a tree cell, or none
proc gate_above {inst} {
    while {1} {
        set driver ""
        foreach iterm [[[$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_tree_cell $driver]} {
            return ""
        }
        if {[is_clock_gate $driver]} {
            return [$driver getName]
        }
        set inst $driver
    }
}

# a cell between a leaf and the net that drives it, to delay the leaf
proc insert_ahead {leaf master} {
    set block [ord::get_db_block]
    set input [$leaf findITerm A]
    set parent [$input getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$leaf getName]_ahead]
    $delay setLocation {*}[$leaf getLocation]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$delay getName]_clock]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $parent
    [$delay findITerm X] connect $net
    $input connect $net
    return $delay
}
