# units of the die: registers by name, and the gates between registers of one unit

proc is_register {inst} {
    return [[$inst getMaster] isSequential]
}

# bit of the unit that names a register, or the bit for everything else
proc named_bit {inst} {
    global unit_bits unit_patterns
    set name [$inst getName]
    foreach {unit patterns} $unit_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit_bits($unit)
            }
        }
    }
    return $unit_bits(other)
}

# a register that no unit names joins the unit that it alone feeds
proc register_bit {inst} {
    global unit_bits
    set key [$inst getId]
    if {![info exists ::register_bits($key)]} {
        set bit [named_bit $inst]
        if {$bit == $unit_bits(other)} {
            set mask [fanout_mask $inst]
            if {$mask && ($mask & ($mask - 1)) == 0 && $mask != $unit_bits(other)} {
                set bit $mask
            }
        }
        set ::register_bits($key) $bit
    }
    return $::register_bits($key)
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

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return ""
    }
    return $net
}

# units that the outputs of a cell reach up to the next registers; named bits only, so that it needs no recursion through registers
proc fanout_mask {inst} {
    global unit_bits
    set key [$inst getId]
    if {[info exists ::fanout_masks($key)]} {
        return $::fanout_masks($key)
    }
    set ::fanout_masks($key) 0
    set mask 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [signal_net $iterm]] eq ""} continue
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
                    set mask [expr {$mask | [named_bit $other]}]
                }
            } else {
                set mask [expr {$mask | [fanout_mask $other]}]
            }
        }
    }
    set ::fanout_masks($key) $mask
    return $mask
}

# units whose registers and macro outputs reach a gate; ports and registers of no unit count for none
proc fanin_mask {inst} {
    set key [$inst getId]
    if {[info exists ::fanin_masks($key)]} {
        return $::fanin_masks($key)
    }
    set ::fanin_masks($key) 0
    set mask 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [signal_net $iterm]] eq ""} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set other [$driver getInst]
            if {[[$other getMaster] isBlock]} {
                set mask [expr {$mask | [macro_pin_bit $driver]}]
            } elseif {[is_register $other]} {
                set bit [register_bit $other]
                if {$bit != $::unit_bits(other)} {
                    set mask [expr {$mask | $bit}]
                }
            } else {
                set mask [expr {$mask | [fanin_mask $other]}]
            }
        }
    }
    set ::fanin_masks($key) $mask
    return $mask
}

# dict of unit to its instances: registers by name or by what they alone feed, and gates by the unit that they alone feed;
# gates that feed several units, and those that gather into a unit of gathering from others, join the unit shared
# unless they feed a port, a register of no unit or a unit of apart
proc unit_members {patterns ports shared gathering apart} {
    global unit_bits unit_patterns macro_ports
    set unit_patterns $patterns
    set macro_ports $ports
    array unset ::register_bits
    array unset ::fanout_masks
    array unset ::fanin_masks
    array unset unit_bits
    set bit 1
    foreach {unit unused} $patterns {
        set unit_bits($unit) $bit
        set bit [expr {$bit << 1}]
    }
    set unit_bits(other) $bit
    set apart_mask $unit_bits(other)
    foreach unit $apart {
        set apart_mask [expr {$apart_mask | $unit_bits($unit)}]
    }
    interp recursionlimit {} 20000

    set members [dict create]
    set names [dict create]
    foreach {unit unused} $patterns {
        dict set members $unit {}
        dict set names $unit_bits($unit) $unit
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set unit ""
        if {[is_register $inst]} {
            set bit [register_bit $inst]
            if {[dict exists $names $bit]} {
                set unit [dict get $names $bit]
            }
        } else {
            set out [fanout_mask $inst]
            if {[dict exists $names $out]} {
                set unit [dict get $names $out]
                if {$unit in $gathering && ([fanin_mask $inst] & ~$out)} {
                    set unit $shared
                }
            } elseif {$out && ($out & $apart_mask) == 0} {
                set unit $shared
            }
        }
        if {$unit ne ""} {
            dict lappend members $unit $inst
        }
    }
    return $members
}
