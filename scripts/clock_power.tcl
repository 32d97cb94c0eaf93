# clock power of a layout at the typical corner, split by what each tree cell drives
#   CLOCK_POWER_DB           database to read
#   CLOCK_POWER_PARASITICS   placement, a global-route guide file, or a SPEF file
#   CLOCK_POWER_OUT          listing of every tree cell
#   CLOCK_POWER_MEASURED     optional: the sign-off's power of each instance (instances.tsv), split the same way
#   CLOCK_POWER_DUTY         optional: share of the timer's power that the gated part draws on the workload
#   CLOCK_POWER_SCALE        optional: the sign-off's figure over this estimate on a layout where both were run
source flow/lib/common.tcl

proc stop {message} {
    puts "clock power: FAIL  $message"
    exit 1
}

proc say {text} {
    puts "clock power: $text"
}

foreach name {CLOCK_POWER_DB CLOCK_POWER_PARASITICS CLOCK_POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set parasitics $::env(CLOCK_POWER_PARASITICS)
if {$parasitics ne "placement" && ![file readable $parasitics]} {
    stop "cannot read the parasitics $parasitics"
}

# the typical corner alone
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(TYPICAL_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    read_db $::env(CLOCK_POWER_DB)
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_propagated_clock [all_clocks]
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    } elseif {[string match *.spef $parasitics]} {
        read_spef $parasitics
    } else {
        source flow/abiu_pca/setup.tcl
        set_routing_layers -signal $signal_layers -clock $clock_layers
        read_guides $parasitics
        estimate_parasitics -global_routing
    }
} message]} {
    stop "cannot read the layout or its parasitics: $message"
}
set source [expr {$parasitics eq "placement" ? "placement" : [file tail $parasitics]}]

proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *clkbuf* $master] || [string match *clkdlybuf* $master] || [string match *clkinv* $master] \
        || [string match *dlclkp* $master]}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# wire and pin load of a net, fF, as the timer sees them
proc net_loads {net} {
    with_output_to_variable text { report_net -digits 5 [get_nets [$net getName]] }
    set wire ""
    set pins ""
    foreach line [split $text \n] {
        if {[regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} $line -> value]} {
            set wire $value
        } elseif {[regexp {Pin capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?} $line -> low high]} {
            set pins [expr {$high eq "" ? $low : ($low + $high) / 2}]
        }
    }
    if {$wire eq "" || $pins eq ""} {
        stop "no load reported for net [$net getName]"
    }
    return [list [expr {$wire * 1000.0}] [expr {$pins * 1000.0}]]
}

# every tree cell of a clock, breadth first, with the gate above it or none
set block [ord::get_db_block]
set corner [sta::cmd_corner]
set cells {}
foreach clock {clk_core clk_reg} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
        stop "no clock port $clock"
    }
    set queue [list [list [$bterm getNet] ""]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gate
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} continue
            set output [output_of $inst]
            if {$output eq ""} continue
            set own_gate [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? [$inst getName] : $gate}]
            lappend cells [list $clock $inst $gate $output]
            lappend queue [list $output $own_gate]
        }
    }
}
if {![llength $cells]} {
    stop "no clock tree cells found"
}

# class of each cell by what it drives: leaves drive flops or SRAM clock pins, upper cells drive tree cells
set classes {leaf upper gate gated_leaf gated_upper}
foreach class $classes {
    foreach field {cells internal switching leakage wire pins length flops measured} {
        dict set sums $class $field 0.0
    }
}
set listing [open $::env(CLOCK_POWER_OUT) w]
puts $listing "cell\tmaster\tclock\tclass\tflops\tsrams\tinternal_uw\tswitching_uw\tleakage_uw\twire_ff\tpins_ff\twire_um"
set leaf_flops {}
set free_leaf_flops {}
set routed 0
set mixed 0
foreach entry $cells {
    lassign $entry clock inst gate output
    set flops 0
    set srams 0
    set drives_tree 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[is_tree_cell $sink]} {
            set drives_tree 1
        } elseif {[[$sink getMaster] isBlock]} {
            incr srams
        } else {
            incr flops
        }
    }
    set is_gate [string match *dlclkp* [[$inst getMaster] getName]]
    if {$is_gate} {
        set class gate
    } elseif {$gate ne ""} {
        set class [expr {$flops + $srams ? "gated_leaf" : "gated_upper"}]
    } else {
        set class [expr {$flops + $srams ? "leaf" : "upper"}]
    }
    if {$flops + $srams && $drives_tree} {
        incr mixed
    }
    if {$flops} {
        lappend leaf_flops $flops
        if {$class eq "leaf"} {
            lappend free_leaf_flops $flops
        }
    }
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        stop "the timer has no instance [$inst getName]"
    }
    lassign [sta::instance_power $sta_inst $corner] internal switching leakage
    lassign [net_loads $output] wire pins
    set length 0.0
    if {[$output getWire] ne "NULL"} {
        set length [microns [[$output getWire] getLength]]
        set routed 1
    }
    foreach field {internal switching leakage} {
        dict set sums $class $field [expr {[dict get $sums $class $field] + [set $field] * 1e6}]
    }
    foreach field {wire pins length flops} {
        dict set sums $class $field [expr {[dict get $sums $class $field] + [set $field]}]
    }
    dict set sums $class cells [expr {[dict get $sums $class cells] + 1}]
    dict set class_of [string map {\\ {}} [$inst getName]] $class
    puts $listing [format "%s\t%s\t%s\t%s\t%d\t%d\t%.3f\t%.3f\t%.5f\t%.2f\t%.2f\t%.1f" [$inst getName] \
        [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] $clock $class $flops $srams \
        [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}] $wire $pins $length]
}
close $listing

# the sign-off's own power of the same cells
set measured ""
if {[info exists ::env(CLOCK_POWER_MEASURED)] && $::env(CLOCK_POWER_MEASURED) ne ""} {
    set file [open $::env(CLOCK_POWER_MEASURED)]
    gets $file header
    if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
        stop "unexpected header in $::env(CLOCK_POWER_MEASURED)"
    }
    set found 0
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        set name [lindex $fields 0]
        if {![dict exists $class_of $name]} continue
        set class [dict get $class_of $name]
        dict set sums $class measured [expr {[dict get $sums $class measured] + [lindex $fields 5] * 1e3}]
        incr found
    }
    close $file
    if {$found != [llength $cells]} {
        stop "the measured power holds $found of the [llength $cells] tree cells"
    }
    set measured 1
}

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

say [format "%s, parasitics from %s, %d tree cells" $::env(CLOCK_POWER_DB) $source [llength $cells]]
say "class        cells  wire_pF  pins_pF   wire_mm  internal_mW switching_mW  timer_mW [expr {$measured ne "" ? "sign-off_mW" : ""}]"
set free 0.0
set gated 0.0
set signoff_total 0.0
foreach class $classes {
    set total [expr {([dict get $sums $class internal] + [dict get $sums $class switching] + [dict get $sums $class leakage]) / 1000.0}]
    if {$class in {leaf upper}} {
        set free [expr {$free + $total}]
    } else {
        set gated [expr {$gated + $total}]
    }
    set signoff_total [expr {$signoff_total + [dict get $sums $class measured]}]
    say [format "%-11s %6d %8.3f %8.3f %9.2f %12.3f %12.3f %9.3f %s" $class [expr {int([dict get $sums $class cells])}] \
        [expr {[dict get $sums $class wire] / 1000.0}] [expr {[dict get $sums $class pins] / 1000.0}] \
        [expr {$routed ? [dict get $sums $class length] / 1000.0 : 0.0}] \
        [expr {[dict get $sums $class internal] / 1000.0}] [expr {[dict get $sums $class switching] / 1000.0}] $total \
        [expr {$measured ne "" ? [format %10.3f [dict get $sums $class measured]] : ""}]]
}
say [format "leaves %d, %.1f flops each; free-running leaves %d, %.1f flops each" [llength $leaf_flops] [mean $leaf_flops] \
    [llength $free_leaf_flops] [mean $free_leaf_flops]]
say "$mixed cells drive both tree cells and registers, counted as leaves"
# clock slew at the register pins, the sign-off's clock slew figure at typical
set worst_slew 0.0
set worst_pin ""
set over 0
foreach entry $cells {
    set output [lindex $entry 3]
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[is_tree_cell $sink] || [[$sink getMaster] isBlock] || ![[$sink getMaster] isSequential]} continue
        set slew [get_property [get_pins [$sink getName]/[[$iterm getMTerm] getName]] slew_max_rise]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [$sink getName]
        }
        if {$slew > 0.150} {
            incr over
        }
    }
}
say [format "clock slew at the register pins at most %.1f ps at typical (%s), %d pins over 150 ps" [expr {$worst_slew * 1000}] \
    $worst_pin $over]
say [format "timer at clock activity: free-running %.3f mW, gates and gated part %.3f mW" $free $gated]
if {$measured ne ""} {
    set gated_measured [expr {[dict get $sums gate measured] + [dict get $sums gated_leaf measured] + [dict get $sums gated_upper measured]}]
    say [format "sign-off: %.3f mW, free-running %.3f mW, gates and gated part %.3f mW, the gated part's share of the timer %.3f" \
        $signoff_total [expr {$signoff_total - $gated_measured}] $gated_measured [expr {$gated_measured / $gated}]]
}

# the estimate: the free-running part as the timer has it, the gated part at its share on the workload
if {[info exists ::env(CLOCK_POWER_DUTY)] && $::env(CLOCK_POWER_DUTY) ne ""} {
    set estimate [expr {$free + $::env(CLOCK_POWER_DUTY) * $gated}]
    set scale [expr {[info exists ::env(CLOCK_POWER_SCALE)] && $::env(CLOCK_POWER_SCALE) ne "" ? $::env(CLOCK_POWER_SCALE) : 1.0}]
    say [format "estimate %.3f mW on %s, %.3f mW scaled by %.4f to the sign-off" $estimate $source \
        [expr {$estimate * $scale}] $scale]
}
