# CLOCK_DB names a database behind the tree, CLOCK_CORNER slow, typical or fast, CLOCK_SPEF the corner's parasitics
# where the design is routed; CLOCK_WINDOW and CLOCK_PORT_SPREAD override the targets in ns
source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

set corner $::env(CLOCK_CORNER)
set window [expr {[info exists ::env(CLOCK_WINDOW)] ? $::env(CLOCK_WINDOW) : $sram_clock_window}]
set port_spread [expr {[info exists ::env(CLOCK_PORT_SPREAD)] ? $::env(CLOCK_PORT_SPREAD) : $port_register_spread}]

# one corner alone, as each corner is signed off
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty [dict get [list slow $::env(SLOW_LIB) typical $::env(TYPICAL_LIB) fast $::env(FAST_LIB)] $corner]
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set failures 0
proc check {ok message} {
    global failures
    puts "clocks: [expr {$ok ? "pass" : "FAIL"}]  $message"
    if {!$ok} { incr failures }
}

# the middle of the early and late arrival of a rising edge
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    return [expr {($late + $early) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}]
}

# flop clock pins by clock, and by the unit that names the flop
set block [ord::get_db_block]
set flop_arrival [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *sdlclkp* [$master getName]]} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    dict set flop_arrival [$inst getName] [list [get_name $clocks] [arrival $pin]]
}

# insertion delay and skew at the flops of each clock
foreach clock {clk_core clk_reg} {
    set times {}
    dict for {name entry} $flop_arrival {
        lassign $entry flop_clock time
        if {$flop_clock eq $clock} { lappend times $time }
    }
    set times [lsort -real $times]
    puts [format "clocks: %s at %s, %d flops, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock $corner [llength $times] [lindex $times 0] [lindex $times end] [mean $times] [expr {[lindex $times end] - [lindex $times 0]}]]
}

# each SRAM clock pin against the mean arrival at the flops of its tile
foreach {tile units} $tile_units {
    set times {}
    dict for {name entry} $flop_arrival {
        foreach unit $units {
            foreach pattern [dict get $unit_registers $unit] {
                if {[string match $pattern $name]} {
                    lappend times [lindex $entry 1]
                }
            }
        }
    }
    set tile_mean($tile) [mean $times]
    puts [format "clocks: %s at %s, %d flops, mean arrival %.3f ns" $tile $corner [llength $times] $tile_mean($tile)]
}
foreach macro [macros] {
    set tile ""
    foreach {pattern name} $macro_tiles {
        if {[string match $pattern [$macro getName]]} { set tile $name }
    }
    foreach port {clk0 clk1} {
        set pin [get_pins [$macro getName]/$port]
        set offset [expr {[arrival $pin] - $tile_mean($tile)}]

        # a grade with a one-sided table window judges the table ports by it alone, below
        set table 0
        foreach {pattern table_port loop} $table_ports {
            if {[string match $pattern [$macro getName]] && $port eq "clk$table_port"} {
                set table [info exists table_clock_late]
            }
        }
        if {$table} {
            puts [format "clocks: note  %s/%s %+.3f ns from the mean of %s, judged against its loop below" \
                [$macro getName] $port $offset $tile]
            continue
        }
        check [expr {abs($offset) <= $window}] [format "%s/%s %+.3f ns from the mean of %s, window %.3f ns" \
            [$macro getName] $port $offset $tile $window]
    }
}

# a grade with a one-sided table window: each table port's clock pin against the sine and cosine registers of its
# loop, never later than table_clock_late at the corner and never earlier than table_clock_early
if {[info exists table_clock_late]} {
    set late_limit [expr {[info exists ::env(CLOCK_TABLE_LATE)] ? $::env(CLOCK_TABLE_LATE) : [dict get $table_clock_late $corner]}]
    foreach {pattern port loop} $table_ports {
        set times {}
        dict for {name entry} $flop_arrival {
            if {[string match *u_$loop.sine* $name] || [string match *u_$loop.cosine* $name]} {
                lappend times [lindex $entry 1]
            }
        }
        set macro [find_macro $pattern]
        set pin [get_pins [$macro getName]/clk$port]
        set offset [expr {[arrival $pin] - [mean $times]}]
        check [expr {[llength $times] > 0 && $offset <= $late_limit && $offset >= -$table_clock_early}] [format \
            "%s/clk%d %+.3f ns from the mean of %d sine and cosine registers of %s, window %+.3f to %+.3f ns" \
            [$macro getName] $port $offset [llength $times] $loop -$table_clock_early $late_limit]
    }
}

# registers on port paths, against the mean of their clock: those that an input reaches, and those that reach an output,
# through gates alone
proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master isSequential]}]
}
proc trace_registers {net direction} {
    set found {}
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                if {[[$inst getMaster] isBlock]} continue
                if {[is_flop $inst]} {
                    lappend found [$inst getName]
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                        if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}
set registers [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk_|rst_|test_mode|scan_en)} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach register [trace_registers $net $direction] {
        dict set registers $register 1
    }
}
foreach clock {clk_core clk_reg} {
    set times {}
    foreach name [dict keys $registers] {
        if {[dict exists $flop_arrival $name] && [lindex [dict get $flop_arrival $name] 0] eq $clock} {
            lappend times [lindex [dict get $flop_arrival $name] 1]
        }
    }
    set centre [mean $times]
    set times [lsort -real $times]
    set spread [expr {max([lindex $times end] - $centre, $centre - [lindex $times 0])}]
    check [expr {[llength $times] > 0 && $spread <= $port_spread}] [format \
        "%s at %s, %d port registers from %.3f to %.3f ns, within %.3f ns of their mean %.3f ns, limit %.3f ns" \
        $clock $corner [llength $times] [lindex $times 0] [lindex $times end] $spread $centre $port_spread]
}

if {$failures} {
    puts "clocks: $failures failed"
    exit 1
}
puts "clocks: all passed"
