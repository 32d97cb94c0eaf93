# scan twin of a plain flop of the kit, or "" for other cells
proc scan_twin {master_name} {
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $master_name -> kind size]} {
        return ""
    }
    set db [ord::get_db]
    foreach candidate [list sky130_fd_sc_hd__s${kind}_$size sky130_fd_sc_hd__s${kind}_1] {
        set master [$db findMaster $candidate]
        if {$master ne "NULL"} {
            return $master
        }
    }
    fail "no scan flop for $master_name"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# every plain flop becomes its scan twin, with the same name, connections, place and region
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr count
    }
    puts "scan: $count flops swapped for scan flops"
    return $count
}

proc is_scan_flop {inst} {
    return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

proc clock_pin {inst} {
    foreach name {CLK CLK_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    fail "[$inst getName] has no clock pin"
}

# the port that clocks a pin, through buffers, inverters and clock gates; remembered by net
proc clock_source {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    if {[info exists ::clock_sources($net)]} {
        return $::clock_sources($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    if {$source eq ""} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver ne ""} {
            foreach name {CLK A} {
                set input [$driver findITerm $name]
                if {$input ne "NULL"} {
                    set source [clock_source $input]
                    break
                }
            }
        }
    }
    set ::clock_sources($net) $source
    return $source
}

proc data_net {inst} {
    set block [ord::get_db_block]
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# a flop whose output feeds only the data pin of one flop of its clock, as a synchronizer's first stage
proc sole_follower {inst source} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    set follower [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![is_scan_flop $follower] || $follower eq $inst} {
        return ""
    }
    if {[clock_source [clock_pin $follower]] ne $source} {
        return ""
    }
    return $follower
}

# positions in a list of segments of those whose last flop a reset clears
proc reset_segments {segments} {
    set found {}
    set at 0
    foreach segment $segments {
        set last [lindex $segment 2 end]
        if {[$last findITerm RESET_B] ne "NULL" || [$last findITerm SET_B] ne "NULL"} {
            lappend found $at
        }
        incr at
    }
    return $found
}

# chains by location; pairs of a flop and its sole follower stay adjacent, so that no chain ends on a synchronizer's first stage
proc stitch_scan_chains {chains in_bus out_bus enable_port report} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            set source [clock_source [clock_pin $inst]]
            if {$source eq ""} {
                fail "no clock port reaches [$inst getName]"
            }
            dict lappend flops $source $inst
        }
    }

    set chain_count [dict create]
    foreach {index clock} $chains {
        dict incr chain_count $clock
    }
    dict for {clock insts} $flops {
        if {![dict exists $chain_count $clock]} {
            fail "[llength $insts] scan flops on $clock, which has no chain"
        }
    }

    set enable [port_net $enable_port]
    set file [open $report w]
    dict for {clock insts} $flops {
        # segments: runs of sole followers
        set next [dict create]
        set has_previous [dict create]
        foreach inst $insts {
            set follower [sole_follower $inst $clock]
            if {$follower ne "" && ![dict exists $has_previous $follower]} {
                dict set next $inst $follower
                dict set has_previous $follower 1
            }
        }
        set segments {}
        set taken [dict create]
        foreach pass {heads rings} {
            foreach inst $insts {
                if {[dict exists $taken $inst]} continue
                if {$pass eq "heads" && [dict exists $has_previous $inst]} continue
                set segment {}
                set member $inst
                while {$member ne "" && ![dict exists $taken $member]} {
                    dict set taken $member 1
                    lappend segment $member
                    set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]
                }
                lassign [[lindex $segment 0] getLocation] x y
                lappend segments [list $x $y $segment]
            }
        }

        # slices of equal flop count from west to east, each in a serpentine over rows of 50 um
        set indexes {}
        foreach {index chain_clock} $chains {
            if {$chain_clock eq $clock} {
                lappend indexes $index
            }
        }
        set slices [llength $indexes]
        set segments [lsort -integer -index 0 $segments]
        set per_slice [expr {double([llength $insts]) / $slices}]
        set band [dbu 50.0]
        set counted 0
        set slice_members [lrepeat $slices {}]
        foreach segment $segments {
            set slice [expr {min($slices - 1, int($counted / $per_slice))}]
            lset slice_members $slice [concat [lindex $slice_members $slice] [list $segment]]
            incr counted [llength [lindex $segment 2]]
        }
        # a slice without a flop that a reset clears, such as one of FIFO words alone, takes the nearest such segment
        # of its neighbours, so that every chain can end on one
        for {set slice 0} {$slice < $slices} {incr slice} {
            if {[reset_segments [lindex $slice_members $slice]] ne ""} continue
            foreach {neighbour pick} [list [expr {$slice - 1}] end [expr {$slice + 1}] 0] {
                if {$neighbour < 0 || $neighbour >= $slices} continue
                set found [reset_segments [lindex $slice_members $neighbour]]
                if {[llength $found] < 2} continue
                set at [lindex $found $pick]
                set members [lindex $slice_members $neighbour]
                lset slice_members $slice [concat [lindex $slice_members $slice] [list [lindex $members $at]]]
                lset slice_members $neighbour [lreplace $members $at $at]
                break
            }
        }
        foreach index $indexes members $slice_members {
            set ordered [lsort -command [list apply {{band a b} {
                set row_a [expr {[lindex $a 1] / $band}]
                set row_b [expr {[lindex $b 1] / $band}]
                if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
                set x_a [lindex $a 0]
                set x_b [lindex $b 0]
                return [expr {$row_a % 2 ? $x_b - $x_a : $x_a - $x_b}]
            }} $band] $members]
            # the chain ends on a flop that a reset clears, so that its scan output is known once the reset is applied
            set at [lindex [reset_segments $ordered] end]
            if {$at ne ""} {
                set ordered [concat [lreplace $ordered $at $at] [list [lindex $ordered $at]]]
            }
            set previous [port_net "$in_bus\[$index\]"]
            set length 0
            puts $file "chain $index $clock $in_bus\[$index\] $out_bus\[$index\]"
            foreach segment $ordered {
                foreach inst [lindex $segment 2] {
                    set scd [$inst findITerm SCD]
                    $scd disconnect
                    $scd connect $previous
                    set sce [$inst findITerm SCE]
                    if {[$sce getNet] ne $enable} {
                        $sce disconnect
                        $sce connect $enable
                    }
                    set previous [data_net $inst]
                    puts $file "  [$inst getName]"
                    incr length
                }
            }
            set bterm [$block findBTerm "$out_bus\[$index\]"]
            set old [$bterm getNet]
            $bterm disconnect
            $bterm connect $previous
            if {$old ne "NULL" && $old ne $previous} {
                remove_dead_drivers $old
            }
            puts "scan: chain $index on $clock, $length flops"
        }
    }
    close $file
}

# tie cells left with nothing to drive once the scan outputs are taken from them
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loads} return
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}
