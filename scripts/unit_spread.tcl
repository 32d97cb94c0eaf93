# UNITS_DB names a placed database, UNITS_REGIONS the floorplan's region boxes, UNITS_OUT the listing for the picture
source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
source flow/lib/units.tcl

read_libraries
read_db $::env(UNITS_DB)

set boxes [dict create]
set file [open $::env(UNITS_REGIONS)]
while {[gets $file line] >= 0} {
    lassign $line unit x0 y0 x1 y1
    dict lappend boxes $unit [list $x0 $y0 $x1 $y1]
}
close $file

# a member counts as inside when its centre lies within this distance of its unit's boxes
set tolerance 20.0
proc inside {boxes x y} {
    global tolerance
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $tolerance && $x <= $x1 + $tolerance && $y >= $y0 - $tolerance && $y <= $y1 + $tolerance} {
            return 1
        }
    }
    return 0
}

set members [unit_members $unit_registers $table_ports $shared_unit $gathering_units $apart_units]
set listing [open $::env(UNITS_OUT) w]
set outside_all 0
set count_all 0
dict for {unit insts} $members {
    set registers 0
    set gates 0
    set registers_in 0
    set gates_in 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set in [inside [dict get $boxes $unit] $x $y]
        if {[is_register $inst]} {
            incr registers
            incr registers_in $in
        } else {
            incr gates
            incr gates_in $in
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        puts $listing "$unit [format %.1f $x] [format %.1f $y] [is_register $inst]"
    }
    set total [expr {$registers + $gates}]
    incr count_all $total
    incr outside_all [expr {$total - $registers_in - $gates_in}]
    puts [format "units: %-9s %5d registers %5.1f%% inside, %6d gates %5.1f%% inside, centre %6.0f %6.0f um" \
        $unit $registers [expr {100.0 * $registers_in / max(1, $registers)}] \
        $gates [expr {100.0 * $gates_in / max(1, $gates)}] \
        [expr {$sum_x / max(1, $total)}] [expr {$sum_y / max(1, $total)}]]
}
set free 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr free }
}
set free [expr {$free - $count_all}]
puts [format "units: %d members, %.1f%% outside their regions; %d cells belong to no unit" \
    $count_all [expr {100.0 * $outside_all / max(1, $count_all)}] $free]
close $listing
