proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
}

# the slow corner for setup and the fast one for hold, macros in both
proc read_corner_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    define_corners slow fast
    foreach corner {slow fast} lib [list $::env(SLOW_LIB) $::env(FAST_LIB)] {
        read_liberty -corner $corner $lib
        foreach macro $::env(MACRO_LIBS) {
            read_liberty -corner $corner $macro
        }
    }
    set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
}

# SDC read with a check that every name in it matched
proc read_constraints {sdc} {
    with_output_to_variable text { read_sdc $sdc }
    puts $text
    foreach line [split $text \n] {
        if {[regexp -nocase {not found|matches nothing|no such|ignored} $line]} {
            error "constraints: $line"
        }
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {stage} {
    set folder $::env(BUILD)/$stage
    file mkdir $folder
    write_db $folder/$::env(TOP).odb
    write_def $folder/$::env(TOP).def
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# block instances by master name
proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc find_macro {pattern} {
    foreach inst [macros] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

proc fail {message} {
    puts "FLOW ERROR: $message"
    error $message
}
