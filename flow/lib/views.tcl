# one hand-off view of the final layout: VIEW is spef, liberty, lef, netlist or sdc; VIEW_CORNER and VIEW_MODE name its
# corner or mode
source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl

set view $::env(VIEW)
set folder $build/views
file mkdir $folder
set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set corner_rules {slow max typical nom fast min}
set corner_libs [list slow $::env(SLOW_LIB) typical $::env(TYPICAL_LIB) fast $::env(FAST_LIB)]

# one corner alone in the session, so that no view takes another corner's delays
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
read_liberty [dict get $corner_libs $corner]
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $build/final/$top.odb
set name [dict get $corner_names $corner]

switch $view {
    spef {
        extract_parasitics -ext_model_file \
            $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
        write_spef $folder/${top}_$name.spef
    }
    liberty {
        # the model is written from constraints without the driving cells, which would enter every arc of the inputs
        set ::clock_tree_built 1
        read_constraints $build/views/${top}_func_undriven.sdc
        read_spef $folder/${top}_$name.spef
        write_timing_model -library_name ${top}_$name -cell_name $top $folder/${top}_$name.lib
    }
    lef {
        write_abstract_lef -bloat_occupied_layers $folder/$top.lef
    }
    netlist {
        write_verilog -remove_cells [concat $fill_cells $tap_master] $folder/$top.v
        write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_master] $folder/${top}_power.v
    }
    sdc {
        set ::clock_tree_built 1
        set mode $::env(VIEW_MODE)
        read_constraints [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
        write_sdc -map_hpins $folder/${top}_$mode.sdc
    }
}
