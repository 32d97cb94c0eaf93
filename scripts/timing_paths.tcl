# TIMING_DB names a routed database, TIMING_CORNER slow or fast, TIMING_SPEF that corner's parasitics and TIMING_OUT
# the folder of the reports; TIMING_COUNT overrides the ten paths, and TIMING_DROP_CLASS takes a class out of the rules
source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl

set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set count [expr {[info exists ::env(TIMING_COUNT)] ? $::env(TIMING_COUNT) : 10}]
set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
set libraries [dict create slow $::env(SLOW_LIB) fast $::env(FAST_LIB)]
if {![dict exists $libraries $corner]} {
    fail "timing paths: no corner $corner"
}
foreach file [list $::env(TIMING_DB) $::env(TIMING_SPEF)] {
    if {![file exists $file]} {
        fail "timing paths: no file $file"
    }
}

# one corner alone, as each corner is signed off
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty [dict get $libraries $corner]
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)

# parasitics of another layout leave nets unannotated or joined wrongly, with warnings only
with_output_to_variable spef_text { read_spef $::env(TIMING_SPEF) }
set spef_warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $spef_text]
if {[llength $spef_warnings]} {
    puts [join [lrange $spef_warnings 0 9] \n]
    fail "timing paths: $::env(TIMING_SPEF) does not fit $::env(TIMING_DB) ([llength $spef_warnings] warnings)"
}

# the constraints after the parasitics: the port delays count from the mean clock arrival at the port registers,
# which the SDC takes when it is read, so it must see the extracted tree; read before the extraction, the grade's
# report read setup 130 ps below the sign-off's on a port path into a clock gate (run record r46)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# the SRAM views are typical only at every corner and the SDC derates them by name, so a name that no longer matches
# would leave them without their derate and without a word
if {[llength [get_lib_cells -quiet */sky130_sram_*]] != [llength $sram_masters]} {
    fail "timing paths: the SRAM derate of the SDC matches [llength [get_lib_cells -quiet */sky130_sram_*]] views"
}

# loop registers by stage
set loop_stages {
    1 address  {swap negate_cosine negate_sine}
    2 table    {cosine sine}
    3 multiply {inphase_sum inphase_carry quadrature_sum quadrature_carry product_valid}
    4 detect   {error error_valid proportional integral}
    5 filter   {phase_sum phase_carry frequency integrator offset turn update_index run_length run_start settled missing}
}

# classes by start and end: a port as port:NAME, a pin as REGISTER/PIN with the register's bit index and cell suffix
# taken off; the first rule that matches both ends wins
# the store residual's registers stand beside each loop, off its five-cycle path (Specification, Tracking loop), and
# every path into them is a single-cycle path of clk_core as planned: the unwound offset loses F in each cycle and
# takes 5F less the prediction at a reload, from the predictor's frequency word and the phase store's prediction
# register; the angle history, the top bits of yi, the amplitude terms beside E and the O + r register move on the
# filter's clock gate
# revision B's planned tree, which the grade shares, splits a gated branch over copies of its clock gate, each named
# after the gate with _copy and a number and driven by the same enable; the metal revision's STATUS.SLIP_SEEN is a
# spare flop of the base that the change connects, and keeps the spare's name
set rules {
    {port path, reset or scan enable} {port:rst_core_n port:rst_reg_n port:scan_en} *
    {port path, input}                port:* *
    {port path, output}               * port:*
    {reset release}                   */* {*/RESET_B */SET_B}
    {scan chain}                      */* */SCD
    {clock gate enable}               */* {*.u_cell/GATE *.u_cell/SCE *.u_cell_copy*/GATE *.u_cell_copy*/SCE}
    {table read}                      {*u_table?.u_sram/dout*} {*u_loop?.cosine/D *u_loop?.sine/D}
    {loop stage 1, address}           {*u_loop?.phase_sum/* *u_loop?.phase_carry/*} {*u_table?.u_sram/addr*}
}
foreach {stage name registers} $loop_stages {
    set ends {}
    foreach register $registers {
        lappend ends *u_loop?.$register/D
    }
    lappend rules "loop stage $stage, $name" */* $ends
}
lappend rules {*}{
    {dwell capture}                   */* {*u_loop?.cap_*/D}
    {tile-edge sample register}       */* {*u_loop?.edge_*/D}
    {store residual}                  */* {*u_loop?.unwound/D *u_loop?.angle_history/D *u_loop?.in_phase_top/D
                                           *u_loop?.amplitude_applicable/D *u_loop?.amplitude_scale/D
                                           *u_loop?.error_clamped/D *u_loop?.residual/D *u_loop?.residual_applicable/D}
    {phase store port}                */* {*u_phase_store?.u_mem.u_sram/*}
    {frequency table port}            */* {*u_freq_table.u_sram/*}
    {histogram port}                  */* {*u_histogram.u_sram/*}
    {table port, register access}     */* {*u_table?.u_sram/*}
    {memory read}                     {*.u_sram/dout*} */*
    {phase store, prediction add}     */* {*u_phase_store?.prediction/D}
    {phase store}                     */* {*u_phase_store?.*/D}
    {predictor}                       */* {u_predictor.*/D}
    {solver}                          */* {u_solver.*/D}
    {statistics}                      */* {u_stats.*/D}
    {FIFO}                            */* {u_fifo.*/D}
    {register file}                   */* {u_reg_file.*/D}
    {register port}                   */* {u_reg_port.*/D}
    {pass-through}                    */* {u_pass.*/D}
    {gear counter and window flags}   */* {gear_count/D *u_loop?.gear_window/D}
    {loop strobes}                    */* {tile_*/D}
    {memory read data}                */* {freq_read_data/D table?_read_data/D}
    {port register}                   */* {sample_data/D sample_valid/D hop_event/D hop_event_state/D}
    {reset synchronizer}              */* {u_core_reset_sync.*/D u_reg_reset_sync.*/D}
    {metal change, slip seen}         */* {spare_*/D}
}
set missing_class [expr {[info exists ::env(TIMING_DROP_CLASS)] ? $::env(TIMING_DROP_CLASS) : ""}]

# registers of the register port's own clock; a path between them and the rest crosses clk_core and clk_reg
set register_port_domain {u_reg_port.* u_reg_reset_sync.*}

proc term_name {name} {
    set slash [string last / $name]
    if {$slash < 0} {
        regsub {\[\d+\]$} $name {} port
        return port:$port
    }
    set register [string range $name 0 [expr {$slash - 1}]]
    regsub {\$_[A-Za-z0-9_]+$} $register {} register
    regsub -all {\[\d+\]} $register {} register
    return $register/[string range $name [expr {$slash + 1}] end]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc domain {name} {
    global register_port_domain
    if {[string match port:* $name]} {
        return port
    }
    return [expr {[matches $name $register_port_domain] ? "clk_reg" : "clk_core"}]
}

proc classify {start end start_clock end_clock} {
    global rules missing_class
    set start [term_name $start]
    set end [term_name $end]
    set start_domain [domain $start]
    set end_domain [domain $end]
    if {"port" ni [list $start_domain $end_domain] && $start_domain ne $end_domain} {
        set class crossing
    } else {
        set class ""
        foreach {name starts ends} $rules {
            if {[matches $start $starts] && [matches $end $ends]} {
                set class $name
                break
            }
        }
    }

    # the names must agree with the clocks of the path
    set crossing [expr {$start_clock ne "" && $start_clock ne $end_clock}]
    if {![string match "port path*" $class] && $crossing != ($class eq "crossing")} {
        set class ""
    }
    if {$class eq $missing_class} {
        set class ""
    }
    return $class
}

proc arrival {pin property} {
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin $property]
}

# the launching clock pin of a register or of an SRAM's read port
proc launch_pin {name} {
    if {[string first / $name] < 0} {
        return [list "" ""]
    }
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[regexp {/dout(\d)\[\d+\]$} $name -> port]} {
        return [list [get_pins -quiet $inst/clk$port] fall]
    }
    return [list [get_pins -quiet $inst/CLK] rise]
}

proc master {inst} {
    set cell [get_cells -quiet $inst]
    if {$cell eq ""} {
        return ""
    }
    regsub {^sky130_fd_sc_hd__} [get_property $cell ref_name] {} name
    return $name
}

# one path as an excerpt: ends, slack, clock arrivals at both ends and the largest steps of the data path
proc excerpt {index path class check} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set launch_corner [expr {$check eq "setup" ? "max" : "min"}]
    set capture_corner [expr {$check eq "setup" ? "min" : "max"}]
    lassign [launch_pin $start] launch_pin edge
    set launch [arrival $launch_pin arrival_${launch_corner}_$edge]
    set capture_pin [get_property $path endpoint_clock_pin]
    set capture [expr {$capture_pin in {"" NULL} ? "" : [arrival $capture_pin arrival_${capture_corner}_rise]}]

    # steps by instance, each from the last pin of the instance before, so that a step holds its input wire
    set steps {}
    set previous [expr {$launch eq "" ? 0.0 : $launch}]
    set group ""
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set inst [expr {[string first / $name] < 0 ? $name : [string range $name 0 [expr {[string last / $name] - 1}]]}]
        if {$inst ne $group && $group ne ""} {
            lappend steps [list $group $group_end [expr {$group_end - $previous}]]
            set previous $group_end
        }
        set group $inst
        set group_end [get_property $point arrival]
    }
    lappend steps [list $group $group_end [expr {$group_end - $previous}]]

    set largest {}
    foreach step [lrange [lsort -real -decreasing -index 2 $steps] 0 2] {
        lassign $step inst time delay
        set cell [expr {[string first / $start] < 0 && $inst eq $start ? "port" : [master $inst]}]
        lappend largest [format "%s%s %.3f" $inst [expr {$cell eq "" ? "" : " ($cell)"}] $delay]
    }

    set arrival [get_property $path arrival]
    set lines {}
    lappend lines [format "%2d  %s, slack %+.3f ns" $index $class [get_property $path slack]]
    lappend lines "    from $start[clock_note $launch]"
    lappend lines "    to   $end[clock_note $capture]"
    lappend lines [format "    arrival %.3f ns, required %.3f ns, data path %.3f ns in %d steps" $arrival \
        [get_property $path required] [expr {$arrival - ($launch eq "" ? 0.0 : $launch)}] [llength $steps]]
    lappend lines "    largest steps: [join $largest {, }]"
    return [join $lines \n]
}

# the launching clock's latency less the capturing clock's, either both at the middle of their early and late
# arrivals or, derated, the late launch against the early capture; a read port launches on the falling edge, half a
# period after the rising one
proc clock_loss {path derated} {
    lassign [launch_pin [get_full_name [get_property $path startpoint]]] pin edge
    set capture_pin [get_property $path endpoint_clock_pin]
    if {$pin eq "" || $capture_pin in {"" NULL}} {
        return ""
    }
    set launch_late [get_property $pin arrival_max_$edge]
    set launch_early [get_property $pin arrival_min_$edge]
    set capture_late [get_property $capture_pin arrival_max_rise]
    set capture_early [get_property $capture_pin arrival_min_rise]
    set loss [expr {$derated ? $launch_late - $capture_early : ($launch_late + $launch_early - $capture_late - $capture_early) / 2.0}]
    if {$edge eq "fall"} {
        set loss [expr {$loss - [get_property [get_property $path startpoint_clock] period] / 2.0}]
    }
    return $loss
}

proc clock_note {time} {
    return [expr {$time eq "" ? "" : [format ", clock at %.3f ns" $time]}]
}

proc clock_name {clock} {
    return [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
}

proc generated {file} {
    global corner corner_names
    set channel [open $file w]
    puts $channel "generated by scripts/timing_paths.tcl, do not edit"
    puts $channel "database $::env(TIMING_DB), parasitics $::env(TIMING_SPEF)"
    puts $channel "corner [dict get $corner_names $corner], mode func ($::env(FUNC_SDC)), SRAMs on their typical view with the SDC's derate"
    puts $channel ""
    return $channel
}

# the worst paths, one for each endpoint, each with its class
set check [dict get {slow setup fast hold} $corner]
set paths [find_timing_paths -path_delay [dict get {setup max hold min} $check] -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
set ranked {}
foreach path $paths {
    lappend ranked [list [get_property $path slack] $path]
}
set paths {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend paths [lindex $entry 1]
}
file mkdir $out
set report [generated $out/timing_paths_$check.txt]
puts $report "the $count worst $check paths, one for each endpoint"
set unclassified 0
set index 0
foreach path $paths {
    incr index
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set class [classify $start $end [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
    if {$class eq ""} {
        puts "timing paths: FAIL  no class for $start to $end"
        incr unclassified
        set class unclassified
    }
    puts $report ""
    puts $report [excerpt $index $path $class $check]
    puts [format "timing paths: %s %2d %+.3f ns  %s" $check $index [get_property $path slack] $class]
}
close $report

# worst setup slack of each loop stage, at the registers of the stage and, for stage 1, at the table address pins that
# the loop's phase drives
proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

if {$check eq "setup"} {
    set stage_of [dict create]
    foreach {stage name registers} $loop_stages {
        foreach register $registers {
            dict set stage_of $register $stage
        }
    }
    set loops {}
    foreach cell [get_cells -quiet *u_loop?.phase_sum*] {
        regexp {^(.*u_loop\d)\.} [get_full_name $cell] -> loop
        if {$loop ni $loops} {
            lappend loops $loop
        }
    }
    set loops [lsort -command {apply {{a b} {string compare [regsub {^.*u_loop} $a {}] [regsub {^.*u_loop} $b {}]}}} $loops]
    if {![llength $loops]} {
        fail "timing paths: no loop registers"
    }

    set table [dict create]
    foreach loop $loops {
        set pins [dict create]
        set phase {}
        set proportional {}
        foreach cell [get_cells $loop.*] {
            set name [get_full_name $cell]
            regsub {\$_[A-Za-z0-9_]+$} [string range $name [string length $loop.] end] {} register
            regsub -all {\[\d+\]} $register {} register
            set data [get_pins -quiet $name/D]
            if {$data eq ""} {
                continue
            }
            if {[dict exists $stage_of $register]} {
                dict lappend pins [dict get $stage_of $register] $data
            }
            if {$register in {phase_sum phase_carry}} {
                lappend phase $cell
                dict lappend pins phase $data
            }
            if {$register eq "proportional"} {
                lappend proportional $cell
            }
        }

        # the loop's unit and its table port
        set address {}
        dict for {unit patterns} $unit_registers {
            if {[matches $loop.x $patterns]} {
                foreach {macro port table_unit} $table_ports {
                    if {$table_unit ne $unit} continue
                    foreach inst [macros] {
                        if {[string match $macro [$inst getName]]} {
                            lappend address {*}[get_pins [$inst getName]/addr$port*]
                        }
                    }
                }
            }
        }
        if {![llength $address]} {
            fail "timing paths: no table address pins for $loop"
        }

        foreach {stage name registers} $loop_stages {
            if {![dict exists $pins $stage]} {
                fail "timing paths: no registers of stage $stage in $loop"
            }
            set worst [worst_path -to [dict get $pins $stage]]
            if {$stage == 1} {
                set path [worst_path -from $phase -to $address]
                if {$path eq ""} {
                    fail "timing paths: the table address of $loop is not timed"
                }
                dict set table address $loop $path
                if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
            if {$worst eq ""} {
                fail "timing paths: stage $stage of $loop is not timed"
            }
            dict set table $stage $loop $worst
        }

        # the phase registers alone, which the three-operand phase add and the reload reach, and the proportional
        # term's own way into stage 5, where the gear revision puts its select
        dict set table phase $loop [worst_path -to [dict get $pins phase]]
        dict set table proportional $loop [worst_path -from $proportional -to [dict get $pins 5]]
    }

    set report [generated $out/stage_slack.txt]
    set header [format "%-16s" stage]
    foreach loop $loops {
        append header [format " %8s" [regsub {^.*u_} $loop {}]]
    }
    set rows [concat $loop_stages {address {1 table address} {} phase {5 phase only} {} proportional {5 from p} {}}]
    puts $report "worst setup slack of each loop stage, ns"
    puts $report ""
    puts $report "$header  worst path of the stage"
    foreach {stage name registers} $rows {
        set line [format "%-16s" [expr {[string is integer $stage] ? "$stage $name" : $name}]]
        set worst ""
        foreach loop $loops {
            set path [dict get $table $stage $loop]
            append line [format " %+8.3f" [get_property $path slack]]
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        append line "  [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
        puts $report $line
        puts "timing paths: $line"
    }

    # what the clock takes from the same paths: the launching clock's latency less the capturing one's, so that a
    # positive figure is a loss; the derated figure adds the derate's 10% of the latency that the two clocks do not
    # share, which common path pessimism removal gives back in part
    foreach derated {0 1} title {{clock loss of the worst path of each loop stage, middle arrivals, ns}
        {clock loss of the worst path of each loop stage, late launch against early capture, ns}} {
        puts $report ""
        puts $report $title
        puts $report ""
        puts $report $header
        foreach {stage name registers} $rows {
            set line [format "%-16s" [expr {[string is integer $stage] ? "$stage $name" : $name}]]
            foreach loop $loops {
                set loss [clock_loss [dict get $table $stage $loop] $derated]
                if {$loss eq ""} {
                    append line [format " %8s" -]
                } else {
                    append line [format " %+8.3f" $loss]
                }
            }
            puts $report $line
            puts "timing paths: clock loss [expr {$derated ? "derated" : "middle"}] $line"
        }
    }
    close $report
}

if {$unclassified} {
    puts "timing paths: FAIL  $unclassified of $count paths have no class"
    exit 1
}
puts "timing paths: $check paths written to $out"
