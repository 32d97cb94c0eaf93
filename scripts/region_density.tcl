# placed density by region: the cells whose centre lies in each region's boxes, against the boxes' free area (the
# boxes less the macros over them); fill and decap cells are left out, taps counted
# DENSITY_DB names a placed or routed database, DENSITY_REGIONS the floorplan's region boxes, DENSITY_OUT the table;
# DENSITY_LIMIT, if set, fails a region whose density is above it
source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl

read_libraries
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]

set boxes [dict create]
set order {}
set file [open $::env(DENSITY_REGIONS)]
while {[gets $file line] >= 0} {
    if {[llength $line] != 5} {
        fail "density: unread region line '$line'"
    }
    lassign $line name x0 y0 x1 y1
    if {![dict exists $boxes $name]} {
        lappend order $name
    }
    dict lappend boxes $name [list $x0 $y0 $x1 $y1]
}
close $file
if {![llength $order]} {
    fail "density: no regions in $::env(DENSITY_REGIONS)"
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}

set macro_boxes {}
foreach inst [macros] {
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# free area of each region
set free [dict create]
foreach name $order {
    set area 0.0
    foreach box [dict get $boxes $name] {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        foreach macro $macro_boxes {
            set area [expr {$area - [overlap $box $macro]}]
        }
    }
    dict set free $name $area
}

# cells by region; a cell in no region counts as outside
set cells [dict create]
foreach name [concat $order outside] {
    dict set cells $name 0.0
    dict set counts $name 0
}
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set where outside
    foreach name $order {
        foreach region_box [dict get $boxes $name] {
            lassign $region_box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set where $name
                break
            }
        }
        if {$where ne "outside"} break
    }
    dict set cells $where [expr {[dict get $cells $where] + $area}]
    dict incr counts $where
    set total [expr {$total + $area}]
}

set core [$block getCoreArea]
set core_free [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    set core_free [expr {$core_free - ($x1 - $x0) * ($y1 - $y0)}]
}

set out [open $::env(DENSITY_OUT) w]
puts $out [format "%-10s %8s %12s %12s %8s" region cells "cell um2" "free um2" density]
set failed {}
set limit [expr {[info exists ::env(DENSITY_LIMIT)] ? $::env(DENSITY_LIMIT) : ""}]
foreach name $order {
    set density [expr {[dict get $cells $name] / [dict get $free $name]}]
    puts $out [format "%-10s %8d %12.0f %12.0f %7.1f%%" $name [dict get $counts $name] [dict get $cells $name] [dict get $free $name] [expr {100 * $density}]]
    if {$limit ne "" && $density > $limit} {
        lappend failed "$name [format %.1f [expr {100 * $density}]]%"
    }
}
puts $out [format "%-10s %8d %12.0f %12s" outside [dict get $counts outside] [dict get $cells outside] -]
puts $out [format "%-10s %8d %12.0f %12.0f %7.1f%%" core [tcl::mathop::+ {*}[dict values $counts]] $total $core_free [expr {100 * $total / $core_free}]]
close $out
set file [open $::env(DENSITY_OUT)]
puts -nonewline [read $file]
close $file
if {[llength $failed]} {
    fail "density: above [format %.0f [expr {100 * $limit}]]%: [join $failed {, }]"
}
puts "density: [llength $order] regions, core [format %.1f [expr {100 * $total / $core_free}]]%"
