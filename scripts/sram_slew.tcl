# SLEW_DB, SLEW_CORNER (slow, typical or fast), SLEW_SPEF, and SLEW_LIMIT in ns
source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl

set corner $::env(SLEW_CORNER)
set limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 0.5}]
set libraries [dict create slow $::env(SLOW_LIB) typical $::env(TYPICAL_LIB) fast $::env(FAST_LIB)]
if {![dict exists $libraries $corner]} {
    fail "no corner $corner"
}

# one corner alone
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty [dict get $libraries $corner]
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_spef $::env(SLEW_SPEF)

# worst slew of each input class of each port, over every SRAM
set worst [dict create]
set count 0
foreach inst [macros] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_name [[$iterm getMTerm] getName]
        regsub {\[\d+\]$} $pin_name {} class
        set pin [get_pins [$inst getName]/$pin_name]
        set slew 0.0
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value eq "" || ![string is double $value]} {
                fail "no slew for [$inst getName]/$pin_name"
            }
            set slew [expr {max($slew, $value)}]
        }
        incr count
        if {![dict exists $worst $class] || $slew > [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slew [$inst getName]/$pin_name]
        }
    }
}
if {$count == 0} {
    fail "no SRAM input pins found"
}

set failures 0
foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slew pin
    set verdict [expr {$slew <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "slew: %-4s %s %-7s worst %.3f ns at %s, limit %.3f ns" $verdict $corner $class $slew $pin $limit]
}
puts "slew: $count SRAM input pins at the $corner corner, $failures classes over [format %.3f $limit] ns"
if {$failures} {
    exit 1
}
