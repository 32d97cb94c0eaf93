# units of the die: registers by name, and the gates that feed only one unit

proc is_register {inst} {
    return [[$inst getMaster] isSequential]
}

# bit of the unit that a register belongs to, or the bit for everything else
proc register_bit {inst} {
    global unit_bits unit_patterns
    set name [$inst getName]
    if {[info exists ::register_bits($name)]} {
        return $::register_bits($name)
    }
    set bit $unit_bits(other)
    foreach {unit patterns} $unit_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set bit $unit_bits($unit)
                break
            }
        }
        if {$bit != $unit_bits(other)} break
    }
    set ::register_bits($name) $bit
    return $bit
}

# bit of the unit behind a macro pin; other macro pins count for no unit
proc macro_pin_bit {iterm} {
    global unit_bits macro_ports
    set name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    foreach {pattern port unit} $macro_ports {
        if {[string match $pattern $name] && [regexp "^\[a-z\]+$port" $pin]} {
            return $unit_bits($unit)
        }
    }
    return 0
}

# units that the outputs of a gate reach before the next register
proc fanout_mask {inst} {
    global unit_bits
    set key [$inst getId]
    if {[info exists ::fanout_masks($key)]} {
        return $::fanout_masks($key)
    }
    set ::fanout_masks($key) 0
    set mask 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getBTerms]]} {
            set mask [expr {$mask | $unit_bits(other)}]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            if {[[$other getMaster] isBlock]} {
                set mask [expr {$mask | [macro_pin_bit $load]}]
            } elseif {[is_register $other]} {
                if {[[$load getMTerm] getSigType] ne "CLOCK"} {
                    set mask [expr {$mask | [register_bit $other]}]
                }
            } else {
                set mask [expr {$mask | [fanout_mask $other]}]
            }
        }
    }
    set ::fanout_masks($key) $mask
    return $mask
}

# dict of unit to its instances: the registers named for it and the gates whose outputs reach its registers alone
proc unit_members {patterns ports} {
    global unit_bits unit_patterns macro_ports
    set unit_patterns $patterns
    set macro_ports $ports
    array unset ::register_bits
    array unset ::fanout_masks
    array unset unit_bits
    set bit 1
    foreach {unit unused} $patterns {
        set unit_bits($unit) $bit
        set bit [expr {$bit << 1}]
    }
    set unit_bits(other) $bit
    interp recursionlimit {} 20000

    set members [dict create]
    foreach {unit unused} $patterns {
        dict set members $unit {}
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {![is_register $inst]} {
            set mask [fanout_mask $inst]
        } elseif {[set mask [register_bit $inst]] == $unit_bits(other)} {
            # a register that no unit names joins the unit that it alone feeds
            set mask [fanout_mask $inst]
        }
        foreach {unit unused} $patterns {
            if {$mask == $unit_bits($unit)} {
                dict lappend members $unit $inst
                break
            }
        }
    }
    return $members
}
