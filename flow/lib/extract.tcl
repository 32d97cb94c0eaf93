# EXTRACT_DEF names a routed layout, EXTRACT_RULES max or min, EXTRACT_OUT the SPEF
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# cut resistances in ohms, as the platform's RC settings give them; the technology LEF has none
dict for {layer ohms} {mcon 9.249 via 4.5 via2 3.369 via3 0.377 via4 0.0058} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(EXTRACT_RULES)
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(EXTRACT_RULES).calibre
write_spef $::env(EXTRACT_OUT)
