# The clock tree of one clock port as placed in a routed database, for scripts/clock_picture.py (make clock-picture).
# DUMP_DB names the database, DUMP_CLOCK the clock port (clk_core by default), DUMP_OUT the listing to write. Only the
# LEFs and the database are read, no timing library.
#
# The listing has one line for each of:
#   layout BLOCK DB                        the block's name and the database read
#   die X0 Y0 X1 Y1                        the die area, um
#   macro NAME MASTER X0 Y0 X1 Y1          each block instance (the SRAMs)
#   std X0 Y0 X1 Y1                        each placed standard cell but fill, decap and tap cells
#   port CLOCK X Y                         the clock pin's centre
#   cell NAME MASTER LEVEL X Y DRIVER      each cell that passes the clock on (buffer, inverter, clock gate), breadth first
#                                          from the port; LEVEL counts cells from the port as scripts/clock_tree.tcl does
#                                          (the first cell is level 1), DRIVER is the cell that drives its input, or the
#                                          port's name
#   sink PIN KIND LEVEL X Y DRIVER         each flop clock pin (KIND flop) and SRAM clock pin (KIND sram) at its pin's
#                                          centre; LEVEL is its driver's level, as the clock report counts a flop's depth
#   end CELLS GATES FLOPS SRAMS            the counts, so that a cut listing is seen
# Names are written without the database's escapes.
source flow/lib/common.tcl

proc stop {message} {
    puts "clock picture: FAIL  $message"
    exit 1
}

proc say {text} {
    puts "clock picture: $text"
}

set clock [expr {[info exists ::env(DUMP_CLOCK)] && $::env(DUMP_CLOCK) ne "" ? $::env(DUMP_CLOCK) : "clk_core"}]
foreach name {DUMP_DB DUMP_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
if {![file readable $::env(DUMP_DB)]} {
    stop "cannot read the database $::env(DUMP_DB)"
}
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_db $::env(DUMP_DB)
} message]} {
    stop "cannot read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "no block in $::env(DUMP_DB)"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc um {value} {
    return [format %.2f [microns $value]]
}

proc box_text {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc centre_text {box} {
    return "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

proc is_gate {master} {
    return [string match *dlclkp* $master]
}

set bterm [$block findBTerm $clock]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no clock port $clock in [$block getName]"
}

set lines {}
lappend lines "layout [$block getName] $::env(DUMP_DB)"
lappend lines "die [box_text [$block getDieArea]]"

# the SRAMs and the placed cells, for the picture's background
set macros 0
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} continue
    if {[$master isBlock]} {
        lappend lines "macro [plain [$inst getName]] [$master getName] [box_text [$inst getBBox]]"
        incr macros
    } elseif {![regexp {__(fill|decap|tapvpwrvgnd|tap)_} [$master getName]]} {
        lappend lines "std [box_text [$inst getBBox]]"
        incr placed
    }
}
lappend lines "port $clock [centre_text [$bterm getBBox]]"

# the tree, breadth first from the port, as scripts/clock_tree.tcl walks it: cells that pass the clock on, and the flops
# and SRAM pins that end it
set counts [dict create cell 0 gate 0 flop 0 sram 0]
set levels [dict create]
set seen [dict create]
set nets [list [list [$bterm getNet] $clock 0]]
while {[llength $nets]} {
    set next {}
    foreach entry $nets {
        lassign $entry net driver level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            set master [$inst getMaster]
            set pin [plain $name/[[$iterm getMTerm] getName]]
            if {[$master isBlock] || ([$master isSequential] && ![is_gate [$master getName]])} {
                set kind [expr {[$master isBlock] ? "sram" : "flop"}]
                lappend lines "sink $pin $kind $level [centre_text [$iterm getBBox]] $driver"
                dict incr counts $kind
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
            if {[dict exists $seen $name]} {
                stop "$name is reached twice: the clock net loops"
            }
            dict set seen $name 1
            set cell_level [expr {$level + 1}]
            lappend lines "cell $name [$master getName] $cell_level [centre_text [$inst getBBox]] $driver"
            dict incr counts [expr {[is_gate [$master getName]] ? "gate" : "cell"}]
            dict incr levels $cell_level
            lappend next [list [$output getNet] $name $cell_level]
        }
    }
    set nets $next
}
if {![dict get $counts flop]} {
    stop "$clock reaches no flop"
}
lappend lines "end [dict get $counts cell] [dict get $counts gate] [dict get $counts flop] [dict get $counts sram]"

set file [open $::env(DUMP_OUT) w]
puts $file [join $lines \n]
close $file

say [format "%s of %s: %d buffers and inverters and %d clock gates in %d levels, %d flops and %d SRAM clock pins" \
    $clock [$block getName] [dict get $counts cell] [dict get $counts gate] [dict size $levels] \
    [dict get $counts flop] [dict get $counts sram]]
say [format "%s of %s: %d macros and %d placed cells beneath it, from %s" $clock [$block getName] $macros $placed \
    $::env(DUMP_DB)]
