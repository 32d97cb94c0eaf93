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

proc span {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# length of a minimum spanning tree over the points and their centre (dbu), as an estimate of a net's wire
proc spanning_length {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set nodes [list [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]]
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
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm X] connect $net
    return [list [$inst findITerm A] $x $y [pin_load [$inst findITerm A]]]
}

# a copy of a clock gate on the same enables, placed at x y, with an output net of its own
proc clone_gate {gate name x y} {
    set block [ord::get_db_block]
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block $name]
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
# root's own and each gate's); over the root's leaves a level of branch buffers, and over each gate's leaves the gate
# itself, copied where its leaves are more than one gate can drive; then levels of branch buffers up to the root, so
# that every register is the same number of cells below the root
proc build_planned_tree {clock root_net} {
    global tree_leaf_size tree_leaf_load tree_branch_size tree_branch_load tree_upper_load tree_root_size tree_root_load tree_roots tree_gate_size tree_gate_load
    global tree_leaf_buffer tree_small_leaf_buffer tree_small_leaf_size tree_branch_buffer tree_gate_cell
    set block [ord::get_db_block]

    # domains: the root's registers, and behind each gate its own
    set gates {}
    set root_sinks {}
    foreach sink [net_sinks $root_net] {
        set inst [[lindex $sink 0] getInst]
        if {[is_clock_gate $inst]} {
            lappend gates $inst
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
        foreach group [split_groups $sinks $tree_leaf_size $tree_leaf_load] {
            set master [expr {[llength $group] <= $tree_small_leaf_size ? $tree_small_leaf_buffer : $tree_leaf_buffer}]
            set input [drive_group $block $group $master ${clock}_leaf_[incr index]]
            [lindex $input 0] connect $net
            lappend inputs $input
            incr leaves
            incr registers [llength $group]
        }
        if {$net eq $root_net} {
            foreach group [split_groups $inputs $tree_branch_size $tree_branch_load] {
                lappend branch_inputs [drive_group $block $group $tree_branch_buffer ${clock}_branch2_[incr index]]
            }
            continue
        }

        # the gate and its copies, each at the centre of its leaves
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        $gate swapMaster [[ord::get_db] findMaster $tree_gate_cell]
        set copy 0
        foreach group [split_groups $inputs $tree_gate_size $tree_gate_load] {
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
    set level 2
    while {[llength [split_groups $branch_inputs $tree_root_size $tree_root_load]] > $tree_roots} {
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
    set root [[lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    set trunk [[$root findITerm A] getNet]
    set copy 0
    foreach group [split_groups $branch_inputs $tree_root_size $tree_root_load] {
        if {$copy == 0} {
            set net $root_net
        } else {
            set twin [odb::dbInst_create $block [$root getMaster] [$root getName]_copy$copy]
            $twin setLocation {*}[$root getLocation]
            $twin setPlacementStatus PLACED
            [$twin findITerm A] connect $trunk
            set net [odb::dbNet_create $block [$root getName]_copy$copy]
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
