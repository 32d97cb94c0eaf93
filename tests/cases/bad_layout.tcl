# a placed database with a rotated table, a register pin on the south edge and a chain joined across the clocks
source flow/lib/common.tcl
read_libraries
read_db $::env(BUILD)/place/$::env(TOP).odb
set block [ord::get_db_block]

set table [find_macro *u_table0.*]
$table setPlacementStatus PLACED
$table setOrient R90
$table setPlacementStatus FIRM

set pin [lindex [[$block findBTerm reg_req] getBPins] 0]
foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
}
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm reg_req]]
odb::dbBox_create $pin $layer [dbu 1500] 0 [dbu 1500.14] [dbu 1.0]
$pin setPlacementStatus FIRM

# the clk_reg chain's scan input now also feeds a clk_core flop
set core_flop ""
foreach inst [$block getInsts] {
    if {[string match u_fifo.* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        set core_flop $inst
        break
    }
}
set scd [$core_flop findITerm SCD]
$scd disconnect
$scd connect [[$block findBTerm "scan_in\[7\]"] getNet]

file mkdir $::env(BUILD)/cases
write_db $::env(BUILD)/cases/bad_layout.odb
