read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD)/place/$::env(TOP).def

# cell and macro outlines only, without the power grid
save_image -width 1200 -display_option {Layers/* false} $::env(BUILD)/place/$::env(TOP).png
