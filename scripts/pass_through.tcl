# CHECK_DB names a layout; PASS_STAGES overrides the two register stages that every capture bit must cross
source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set stages [expr {[info exists ::env(PASS_STAGES)] ? $::env(PASS_STAGES) : 2}]

# the cells that a net drives, through buffers and inverters, up to the first register or port
proc next_registers {net} {
    set found {}
    set ports {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match raw_out_* [$bterm getName]]} { lappend ports [$bterm getName] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                } elseif {[regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal)} [$master getName]]} {
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend further [$other getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return [list $found $ports]
}

# each raw_in bit is followed register by register to the raw_out bit of the same index
set failures 0
set counted 0
set registers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^raw_in_(data|valid)(.*)$} $name -> field index]} continue
    set net [$bterm getNet]
    set crossed 0
    set reached ""
    while {1} {
        lassign [next_registers $net] found ports
        if {[llength $ports]} {
            set reached [lindex $ports 0]
            break
        }
        if {[llength $found] != 1} break
        incr crossed
        set net [[[lindex $found 0] findITerm Q] getNet]
        if {$net eq "NULL" || $crossed > 8} break
    }
    incr counted
    incr registers $crossed
    if {$crossed != $stages || $reached ne "raw_out_$field$index"} {
        incr failures
        if {$failures <= 10} {
            puts "pass: FAIL  $name crosses $crossed registers to [expr {$reached eq "" ? "no port" : $reached}], planned $stages to raw_out_$field$index"
        }
    }
}
if {$counted != 257} {
    puts "pass: FAIL  $counted capture inputs, planned 257"
    incr failures
}
if {$failures} {
    puts "pass: FAIL  $failures of $counted capture bits do not cross $stages registers"
    exit 1
}
puts "pass: pass  all $counted capture bits cross $stages registers each, $registers in all"
