proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set out [setting SYNTH_OUT]
set stages [setting SYNTH_STAGES]
set_thread_count [setting THREADS]

# libraries: slow corner first for the units, the macros last
read_liberty [setting SLOW_LIB]
foreach lib [setting MACRO_LIBS] {
    read_liberty $lib
}
read_lef -tech [setting TECH_LEF]
read_lef [setting CELL_LEF]
foreach lef [setting MACRO_LEFS] {
    read_lef $lef
}

# cells left out
# probes and the lpflow cells need a second supply or are test structures
# scan and enable flops: the layout swaps in scan flops, so synthesis maps to plain ones
# delay cells are kept for hold repair in the layout
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edfx*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
}

# registers as written, for the proof against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
foreach assignment [split [setting SYNTH_PARAMETERS]] {
    if {$assignment ne ""} {
        lappend parameters -parameter $assignment
    }
}
read_rtl -top [setting SYNTH_TOP] {*}$parameters [setting SYNTH_SOURCES]

read_sdc -read_dir [setting SIGNOFF_SDC_DIR] [setting SYNTH_SDC]

# an always-enabled clock gate would otherwise be dissolved
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# further options of a grade's own synthesis, none for the base
set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
synthesize -stages $stages {*}$options
report_results
report_cell_usage > $out.cells.rpt
report_checks -path_count 20 > $out.timing.rpt
write_netlist $out
