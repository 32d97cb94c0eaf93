source flow/lib/common.tcl

proc stop {message} {
    puts "input hold: FAIL  $message"
    exit 1
}

proc say {text} {
    puts "input hold: $text"
}

proc setting {name {default ""}} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

foreach name {INPUT_HOLD_DB INPUT_HOLD_SPEF FUNC_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        stop "cannot read $name [setting $name (unset)]"
    }
}
foreach name {INPUT_HOLD_CORNER INPUT_HOLD_TEXT INPUT_HOLD_ROWS} {
    if {[setting $name] eq ""} {
        stop "no value for $name"
    }
}
set database $::env(INPUT_HOLD_DB)
set parasitics $::env(INPUT_HOLD_SPEF)
set constraints $::env(FUNC_SDC)
set corner $::env(INPUT_HOLD_CORNER)
set required [setting INPUT_HOLD_REQUIRED]
set table_file [setting INPUT_HOLD_TABLE]
set others [setting INPUT_HOLD_OTHERS]
set command [setting INPUT_HOLD_COMMAND "make input-hold"]

# corner and its parasitics
set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set corner_libs [dict create slow $::env(SLOW_LIB) typical $::env(TYPICAL_LIB) fast $::env(FAST_LIB)]
if {![dict exists $corner_names $corner]} {
    stop "no corner $corner (slow, typical or fast)"
}
# a SPEF carries no corner of its own, so another corner's file would be read without a word
dict for {other other_name} $corner_names {
    if {$other ne $corner && [string first $other_name [file tail $parasitics]] >= 0} {
        stop "$parasitics is the $other corner's parasitics, not the $corner corner's"
    }
}
foreach file $others {
    if {![file readable $file]} {
        stop "cannot read the other corner's rows $file"
    }
}

# input delay groups of the constraints
# the SDC is run once in a bare interpreter that records set_input_delay, so that each group comes with the minimum
# delay and the clock that its hold check is given, and with the comment that heads its block. Files that it sources
# from the project are followed, and the sign-off's own SDC procedures are not.
proc sdc_groups {file} {
    set child [interp create]
    interp eval $child {
        proc unknown {args} { return "" }
        proc get_ports {args} { return [list ports [lindex [lsearch -all -inline -not -glob $args -*] end]] }
        proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin mean_arrival] }
    }
    interp hide $child source
    interp alias $child source {} sdc_run $child
    interp alias $child set_input_delay {} record_input_delay
    set ::sdc_label ""
    set ::sdc_groups {}
    set failed [catch {sdc_run $child $file} message]
    interp delete $child
    if {$failed} {
        error $message
    }
    return $::sdc_groups
}

proc sdc_run {child file} {
    if {[file pathtype $file] ne "relative"} {
        return ""
    }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set chunk ""
    set previous_blank 1
    foreach line $lines {
        append chunk $line \n
        if {![info complete $chunk]} continue
        set text [string trim $chunk]
        set chunk ""
        if {$text eq ""} {
            set previous_blank 1
            continue
        }
        if {[string index $text 0] eq "#"} {
            if {$previous_blank} {
                set ::sdc_label [string trim [lindex [split [string trimleft $text "# "] ",:"] 0]]
            }
            set previous_blank 0
            continue
        }
        set previous_blank 0
        if {[catch {interp eval $child $text} message]} {
            error "$file: $message in: $text"
        }
    }
    return ""
}

proc record_input_delay {args} {
    set clock ""
    set reference 0
    set sides {}
    set values {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -clock { set clock [lindex $args [incr i]] }
            -reference_pin { incr i; set reference 1 }
            -min - -max { lappend sides [string range $word 1 end] }
            -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
            default { lappend values $word }
        }
    }
    lassign $values delay objects
    if {[lindex $objects 0] ne "ports" || ![string is double -strict $delay]} {
        error "set_input_delay $args is not a delay on ports"
    }
    if {[llength $sides] && "min" ni $sides} {
        return ""
    }
    lappend ::sdc_groups [dict create label $::sdc_label ports [lindex $objects 1] clock $clock \
        reference $reference min $delay]
    return ""
}

if {[catch {sdc_groups $constraints} groups]} {
    stop "cannot read the input delays of $constraints: $groups"
}
if {![llength $groups]} {
    stop "$constraints sets no minimum input delay"
}

# the layout, the corner alone
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty [dict get $corner_libs $corner]
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    read_db $database
} message]} {
    stop "cannot read the layout $database: $message"
}

proc input_ports {pattern} {
    set found {}
    foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] eq "input"} {
            lappend found [get_full_name $port]
        }
    }
    return $found
}

# every group and every required port on real inputs
set grouped [dict create]
foreach group $groups {
    set names {}
    foreach pattern [dict get $group ports] {
        set found [input_ports $pattern]
        if {![llength $found]} {
            stop "group [dict get $group label] ([dict get $group clock]): $pattern matches no input port"
        }
        lappend names {*}$found
    }
    foreach name $names {
        dict set grouped $name [dict get $group label]
    }
}
foreach pattern $required {
    set found [input_ports $pattern]
    if {![llength $found]} {
        stop "no input port matches $pattern"
    }
    foreach name $found {
        if {![dict exists $grouped $name]} {
            stop "$name has no minimum input delay in $constraints"
        }
    }
}
set ungrouped {}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && ![dict exists $grouped $name]} {
        lappend ungrouped $name
    }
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
if {[catch {read_constraints $constraints} message]} {
    stop "cannot read $constraints: $message"
}

# register that each clock's port delays count from
set references [dict create]
foreach clock [lsort -unique [lmap group $groups {dict get $group clock}]] {
    if {[get_clocks -quiet $clock] eq ""} {
        stop "no clock $clock"
    }
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        stop "no mean arrival of $clock, its tree is not propagated"
    }
    set pin [lindex $words [expr {$at + 1}]]
    dict set references $clock [list [get_full_name $pin] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]]
}

# worst hold path of each group
set rows {}
set reports {}
foreach group $groups {
    set label [dict get $group label]
    set clock [dict get $group clock]
    set ports {}
    foreach pattern [dict get $group ports] {
        lappend ports {*}[get_ports $pattern]
    }
    set worst ""
    foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        stop "group $label ($clock): no hold path from [dict get $group ports]"
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set slack [get_property $worst slack]
    set start_clock [get_property $worst startpoint_clock]
    if {$start_clock in {"" NULL} || [get_name $start_clock] ne $clock} {
        stop "group $label: the worst hold path from $start is not launched by $clock"
    }

    with_output_to_variable text {
        report_checks -from [get_ports $start] -to [get_property $worst endpoint] -path_delay min \
            -format full_clock_expanded -digits 3
    }
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+input external delay} $text -> external]} {
        stop "no input external delay in the hold path from $start to $end"
    }
    if {abs($external - [dict get $group min]) > 0.0005} {
        stop "the hold path from $start takes an input delay of $external ns, not the [dict get $group min] ns of $constraints"
    }
    lappend reports $label $clock $text

    set row [dict merge $group [dict create count [llength $ports] slack $slack start $start end $end \
        lowest [expr {[dict get $group min] - $slack}]]]
    lappend rows $row
    say [format "%-14s %-9s min %6.3f  %-8s  hold slack %+.3f  lowest minimum %+.3f  %s to %s" \
        $label $clock [dict get $group min] [expr {[dict get $group reference] ? "mean" : "source"}] \
        $slack [dict get $row lowest] $start $end]
}

# rows for the fast corner's table
set saved [dict create database $database parasitics $parasitics constraints $constraints corner $corner rows $rows]
file mkdir [file dirname $::env(INPUT_HOLD_ROWS)]
set channel [open $::env(INPUT_HOLD_ROWS) w]
puts $channel $saved
close $channel

# text report
file mkdir [file dirname $::env(INPUT_HOLD_TEXT)]
set report [open $::env(INPUT_HOLD_TEXT) w]
puts $report "generated by scripts/input_hold.tcl, do not edit"
puts $report "database $database, parasitics $parasitics"
puts $report "corner [dict get $corner_names $corner], mode func ($constraints), times in ns"
puts $report ""
dict for {clock reference} $references {
    lassign $reference pin early late
    puts $report [format "%s at %.3f ns: port delays count from %s, early %.3f, late %.3f" \
        $clock [get_property [get_clocks $clock] period] $pin $early $late]
}
puts $report ""
set columns "%-14s %-9s %-6s %6s %6s %8s %8s  %-18s %s"
puts $report [format $columns group clock from ports min slack lowest "worst port" endpoint]
foreach row $rows {
    puts $report [format "%-14s %-9s %-6s %6d %6.3f %+8.3f %+8.3f  %-18s %s" \
        [dict get $row label] [dict get $row clock] [expr {[dict get $row reference] ? "mean" : "source"}] \
        [dict get $row count] [dict get $row min] [dict get $row slack] [dict get $row lowest] \
        [dict get $row start] [dict get $row end]]
}
puts $report ""
puts $report "inputs without a minimum input delay: [join [lsort -dictionary $ungrouped] { }]"
foreach {label clock text} $reports {
    puts $report ""
    puts $report "$label ($clock)"
    puts $report [string trimright $text]
}
close $report

# table for the documents, with the other corners' slack beside this one's
if {$table_file eq ""} {
    say "[llength $rows] groups written to $::env(INPUT_HOLD_TEXT)"
    exit 0
}
set key {label ports clock reference min}
set slack_columns [list $corner [lmap row $rows {dict get $row slack}]]
foreach file $others {
    set channel [open $file]
    set other [read $channel]
    close $channel
    if {[dict get $other database] ne $database || [dict get $other constraints] ne $constraints} {
        stop "$file is of [dict get $other database] with [dict get $other constraints]"
    }
    set other_rows [dict get $other rows]
    if {[llength $other_rows] != [llength $rows]} {
        stop "$file has [llength $other_rows] groups, not [llength $rows]"
    }
    foreach row $rows other_row $other_rows {
        foreach field $key {
            if {[dict get $row $field] ne [dict get $other_row $field]} {
                stop "$file differs in group [dict get $row label]"
            }
        }
    }
    lappend slack_columns [dict get $other corner] [lmap row $other_rows {dict get $row slack}]
}
set corner_titles {fast ff typical tt slow ss}
set shown {}
foreach {name title} $corner_titles {
    if {[dict exists $slack_columns $name]} {
        lappend shown $name $title
    }
}
set short [dict get $corner_titles $corner]

# runs of single bits of one bus as their first and last
proc port_list {patterns} {
    set words {}
    set run {}
    foreach pattern [concat $patterns {{}}] {
        if {[regexp {^(.*)\[(\d+)\]$} $pattern -> bus bit] && [llength $run]
            && [lindex $run 0] eq $bus && $bit == [lindex $run end] + 1} {
            lappend run $bit
            continue
        }
        if {[llength $run] > 2} {
            lappend words "``[lindex $run 0]\[[lindex $run 1]\]`` to ``[lindex $run 0]\[[lindex $run end]\]``"
        } elseif {[llength $run]} {
            foreach index [lrange $run 1 end] {
                lappend words "``[lindex $run 0]\[$index\]``"
            }
        }
        set run {}
        if {[regexp {^(.*)\[(\d+)\]$} $pattern -> bus bit]} {
            set run [list $bus $bit]
        } elseif {$pattern ne ""} {
            lappend words "``$pattern``"
        }
    }
    return [join $words {, }]
}

set periods [lmap clock [dict keys $references] {format "``%s`` at %.1f ns" $clock \
    [get_property [get_clocks $clock] period]}]
file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table ".. generated by scripts/input_hold.tcl ($command) from $database and the SPEF files of\
    [file dirname $parasitics], do not edit"
puts $table ""
puts $table ".. list-table:: Minimum input delays and hold slack by input group, [join $periods {, }], ``func``"
puts $table "   :header-rows: 1"
puts $table "   :widths: 11 20 9 10 8 [join [lrepeat [expr {[llength $shown] / 2}] 8] { }] 10 22"
puts $table ""
set first "   * - "
set next "     - "
puts $table "${first}Group"
puts $table "${next}Ports"
puts $table "${next}Clock"
puts $table "${next}Counts from"
puts $table "${next}Minimum input delay (ns)"
foreach {name title} $shown {
    puts $table "${next}Hold slack, $title (ns)"
}
puts $table "${next}Lowest minimum delay that holds, $short (ns)"
puts $table "${next}Worst path, $short"
set index 0
foreach row $rows {
    puts $table "$first[dict get $row label]"
    puts $table "$next[port_list [dict get $row ports]]"
    puts $table "$next``[dict get $row clock]``"
    puts $table "$next[expr {[dict get $row reference] ? {mean register arrival} : {clock source}}]"
    puts $table [format "$next%.3f" [dict get $row min]]
    foreach {name title} $shown {
        puts $table [format "$next%+.3f" [lindex [dict get $slack_columns $name] $index]]
    }
    puts $table [format "$next%+.3f" [dict get $row lowest]]
    puts $table "$next``[dict get $row start]`` to ``[dict get $row end]``"
    incr index
}
puts $table ""
puts $table ".. list-table:: Registers that the input delays count from, $short corner"
puts $table "   :header-rows: 1"
puts $table "   :widths: 20 50 15 15"
puts $table ""
puts $table "${first}Clock"
puts $table "${next}Register nearest the mean arrival"
puts $table "${next}Early arrival (ns)"
puts $table "${next}Late arrival (ns)"
dict for {clock reference} $references {
    lassign $reference pin early late
    puts $table "$first``$clock``"
    puts $table "$next``$pin``"
    puts $table [format "$next%.3f" $early]
    puts $table [format "$next%.3f" $late]
}
close $table

say "[llength $rows] groups written to $::env(INPUT_HOLD_TEXT) and $table_file"
