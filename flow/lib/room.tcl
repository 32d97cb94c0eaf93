# the gates between the loops' last-stage registers and the registers that feed them
proc last_stage_cells {patterns} {
    set block [ord::get_db_block]
    set cone [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend queue $inst
                break
            }
        }
    }
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCE SCD RESET_B SET_B CLK GATE}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set other [$driver getInst]
                set master [$other getMaster]
                if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$other getName]]} continue
                dict set cone [$other getName] 1
                lappend queue $other
            }
        }
    }
    return [dict keys $cone]
}

# room beside the last stage's gates, so that a later change there finds sites and tracks nearby; the list is kept
# for the later stages, whose sessions set the padding again
proc pad_last_stage {list_file} {
    global last_stage_registers last_stage_padding
    if {![file exists $list_file]} {
        set names [last_stage_cells $last_stage_registers]
        if {[llength $names] == 0} {
            fail "no gates found in the loops' last stage"
        }
        set file [open $list_file w]
        puts $file [join $names \n]
        close $file
    }
    set file [open $list_file]
    set names [split [string trim [read $file]] \n]
    close $file
    set cells [get_cells -quiet $names]
    set_placement_padding -instances $cells -left $last_stage_padding -right $last_stage_padding
    puts "room: $last_stage_padding sites kept on each side of [llength $cells] last-stage gates"
}

# spare gates in clusters over a unit's box, tied low through one tie cell a cluster and kept from repair;
# the flops stay free of dont_touch, since the tree builder must connect their clocks
proc place_spares {unit box clusters clock_net} {
    global spare_set
    set block [ord::get_db_block]
    lassign $box x0 y0 x1 y1
    set created 0
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        set x [expr {$x0 + ($x1 - $x0) * ($cluster + 0.5) / $clusters}]
        set y [expr {($y0 + $y1) / 2}]
        set prefix spare_${unit}_${cluster}
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm LO] connect $low
        $tie setLocation [dbu $x] [dbu $y]
        $tie setPlacementStatus PLACED
        set members [list $tie]
        foreach {master count} $spare_set {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_[string map {sky130_fd_sc_hd__ ""} $master]_$index]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $low
                    }
                }
                $inst setLocation [dbu $x] [dbu $y]
                $inst setPlacementStatus PLACED
                lappend members $inst
                incr created
            }
        }
        foreach inst $members {
            if {![[$inst getMaster] isSequential]} {
                set_dont_touch [get_cells [$inst getName]]
            }
        }
    }
    return $created
}

# decap cells count as cells in the padding check, so those that abut a padded cell give way to plain fill
proc clear_padded_decaps {list_file} {
    set block [ord::get_db_block]
    set by_left [dict create]
    set by_right [dict create]
    foreach inst [$block getInsts] {
        if {![string match *__decap_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict set by_left [list [$box yMin] [$box xMin]] $inst
        dict set by_right [list [$box yMin] [$box xMax]] $inst
    }
    set file [open $list_file]
    set names [split [string trim [read $file]] \n]
    close $file
    set padded {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { lappend padded $inst }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { lappend padded $inst }
    }
    set removed 0
    foreach inst $padded {
        set box [$inst getBBox]
        foreach key [list [list [$box yMin] [$box xMax]] [list [$box yMin] [$box xMin]]] lookup {by_left by_right} {
            if {[dict exists [set $lookup] $key]} {
                set decap [dict get [set $lookup] $key]
                dict unset by_left [list [$box yMin] [[$decap getBBox] xMin]]
                dict unset by_right [list [$box yMin] [[$decap getBBox] xMax]]
                odb::dbInst_destroy $decap
                incr removed
            }
        }
    }
    puts "room: $removed decap cells beside padded cells replaced by fill"
}
