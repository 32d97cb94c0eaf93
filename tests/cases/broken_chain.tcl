# the final layout with the 100th flop of chain 3 bypassed: its follower takes the scan input that it took
source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl
read_libraries
read_db $build/final/$top.odb
set block [ord::get_db_block]

set chains $build/final/scan_chains.txt
if {![file exists $chains]} {
    set chains $build/place/scan_chains.txt
}
set file [open $chains]
set chain ""
set members {}
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} continue
    if {$chain == 3} {
        lappend members [string trim $line]
    }
}
close $file

set skipped [$block findInst [string map {\\ {}} [lindex $members 99]]]
set follower [$block findInst [string map {\\ {}} [lindex $members 100]]]
set input [[$skipped findITerm SCD] getNet]
set scd [$follower findITerm SCD]
$scd disconnect
$scd connect $input
puts "case: [$skipped getName] taken out of chain 3"
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/cases/broken_chain.v
