source flow/lib/common.tcl

proc stop {message} {
    puts "port gates: FAIL  $message"
    exit 1
}

proc say {text} {
    puts "port gates: $text"
}

foreach name {PORT_GATES_DB PORT_GATES_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        stop "cannot read $name [expr {[info exists ::env($name)] ? $::env($name) : {(unset)}}]"
    }
}
foreach name {PORT_GATES_TEXT PORT_GATES_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "no file named by $name"
    }
}
set database $::env(PORT_GATES_DB)
set parasitics $::env(PORT_GATES_SPEF)
set required [expr {[info exists ::env(PORT_GATES_REQUIRED)] ? $::env(PORT_GATES_REQUIRED) : {}}]
if {[llength $required] % 2} {
    stop "PORT_GATES_REQUIRED must list a port and a gate in pairs: $required"
}

# the slow corner alone
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    read_db $database
} message]} {
    stop "cannot read the layout $database: $message"
}

# another layout's parasitics are read with warnings only, so they must fail here
if {[catch {with_output_to_variable spef_text { read_spef $parasitics }} message]} {
    stop "cannot read $parasitics: $message"
}
set spef_warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $spef_text]
if {[llength $spef_warnings]} {
    puts [join [lrange $spef_warnings 0 4] \n]
    stop "$parasitics does not fit $database ([llength $spef_warnings] warnings)"
}

# the SDC after the extraction, so that at_mean_arrival takes the mean on the extracted tree
set ::clock_tree_built 1
if {[catch {read_constraints $::env(FUNC_SDC)} message]} {
    stop "cannot read $::env(FUNC_SDC): $message"
}

# clock gates
set gates [concat [get_cells -quiet -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp_*} *] \
    [get_cells -quiet -filter {ref_name =~ sky130_fd_sc_hd__dlclkp_*} *]]
if {![llength $gates]} {
    stop "no clock gates in $database"
}
set gate_names [lsort [lmap gate $gates {get_full_name $gate}]]

foreach {port gate} $required {
    if {[get_ports -quiet $port] eq "" || [get_property [get_ports $port] direction] ne "input"} {
        stop "no input port $port"
    }
    if {$gate ni $gate_names} {
        stop "no clock gate $gate"
    }
}

proc middle {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# register the port delays count from
set references [dict create]
proc reference {clock} {
    global references
    if {![dict exists $references $clock]} {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            stop "no mean arrival of $clock, its tree is not propagated"
        }
        dict set references $clock [lindex $words [expr {$at + 1}]]
    }
    return [dict get $references $clock]
}

# ports in each enable's fan-in
set rows {}
set reports [dict create]
foreach name $gate_names {
    set enable [get_pins -quiet $name/GATE]
    set clock_pin [get_pins -quiet $name/CLK]
    if {$enable eq "" || $clock_pin eq ""} {
        stop "$name has no GATE or CLK pin"
    }
    foreach start [get_fanin -to $enable -flat -startpoints_only] {
        if {![get_property $start is_port]} {
            continue
        }
        set port [get_full_name $start]
        set path [lindex [find_timing_paths -from [get_ports $port] -to $enable -path_delay max] 0]
        if {$path eq ""} {
            stop "no timed path from $port to $name/GATE in func"
        }
        set clock [get_property $path startpoint_clock]
        if {$clock in {"" NULL}} {
            stop "$port has no input delay"
        }
        set clock [get_name $clock]

        with_output_to_variable text {
            report_checks -from [get_ports $port] -to $enable -path_delay max -format full_clock_expanded -digits 3
        }
        if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+input external delay} $text -> delay]} {
            stop "no input delay in the path from $port to $name/GATE"
        }
        dict set reports "$port $name" $text

        set gate_clock [middle $clock_pin]
        set mean [middle [reference $clock]]
        set slack [get_property $path slack]
        lappend rows [list $port $name $clock $gate_clock $mean [expr {$mean - $gate_clock}] $delay $slack \
            [expr {$delay + $slack}]]
    }
}
if {![llength $rows]} {
    stop "no input port reaches the enable of a clock gate"
}
set rows [lsort -real -index 7 $rows]

foreach {port gate} $required {
    if {[lsearch -exact -index 1 [lsearch -all -inline -exact -index 0 $rows $port] $gate] < 0} {
        stop "$port does not reach $gate/GATE"
    }
}

# text report
file mkdir [file dirname $::env(PORT_GATES_TEXT)]
set report [open $::env(PORT_GATES_TEXT) w]
puts $report "generated by scripts/port_gates.tcl, do not edit"
puts $report "database $database, parasitics $parasitics"
puts $report "corner ss_100C_1v60, mode func ($::env(FUNC_SDC)), times in ns"
puts $report ""
dict for {clock pin} $references {
    puts $report [format "%s at %.3f ns: port delays count from %s, %.3f ns (early %.3f, late %.3f), nearest the mean arrival" \
        $clock [get_property [get_clocks $clock] period] [get_full_name $pin] [middle $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts $report ""
set columns "%-14s %-40s %-9s %10s %10s %10s %10s %10s %10s"
puts $report [format $columns port "clock gate" clock "gate clock" mean ahead delay slack neighbour]
foreach row $rows {
    lassign $row port gate clock gate_clock mean ahead delay slack budget
    set line [format "%-14s %-40s %-9s %10.3f %10.3f %10.3f %10.3f %+10.3f %10.3f" \
        $port $gate $clock $gate_clock $mean $ahead $delay $slack $budget]
    puts $report $line
    say $line
}
foreach row $rows {
    lassign $row port gate
    puts $report ""
    puts $report [string trimright [dict get $reports "$port $gate"]]
}
close $report

# table for the documents
set periods [lsort -unique [lmap row $rows {format "``%s`` at %.1f ns" [lindex $row 2] \
    [get_property [get_clocks [lindex $row 2]] period]}]]
file mkdir [file dirname $::env(PORT_GATES_TABLE)]
set table [open $::env(PORT_GATES_TABLE) w]
puts $table ".. generated by scripts/port_gates.tcl (make port-gates) from $database, do not edit"
puts $table ""
puts $table ".. list-table:: Input ports into clock gate enables, [join $periods {, }], slow corner, ``func``"
puts $table "   :header-rows: 1"
puts $table "   :widths: 14 26 10 10 10 10 10 10"
puts $table ""
set first "   * - "
set next "     - "
puts $table "${first}Port"
foreach title {{Clock gate} {Gate clock (ns)} {Mean arrival (ns)} {Gate ahead of the mean (ns)} {Input delay (ns)}
    {Setup slack (ns)} {Left to the neighbour (ns)}} {
    puts $table "$next$title"
}
foreach row $rows {
    lassign $row port gate clock gate_clock mean ahead delay slack budget
    puts $table "$first``$port``"
    puts $table "$next``$gate``"
    foreach value [list $gate_clock $mean $ahead $delay] {
        puts $table [format "$next%.3f" $value]
    }
    puts $table [format "$next%+.3f" $slack]
    puts $table [format "$next%.3f" $budget]
}
close $table

say "[llength $rows] port and gate pairs written to $::env(PORT_GATES_TEXT) and $::env(PORT_GATES_TABLE)"
