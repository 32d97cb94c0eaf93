source flow/lib/common.tcl
source flow/abiu_pca/setup.tcl

set base $::env(METAL_BASE)
set folder $::env(METAL_BUILD)/eco
file mkdir $folder

# the routed base, read from its DEF since the router cannot route in a session opened from the database
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $base/$top.def
set block [ord::get_db_block]

proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set names [lmap term [$net getITerms] {expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"}}]
        lappend names {*}[lmap term [$net getBTerms] {$term getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set before [net_pins]
source eco/metal/metal_patch.tcl
set after [net_pins]

# nets whose pins changed lose their wires and are routed anew
set changed {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend changed $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set file [open $folder/spare_cells.txt w]
puts $file [join [lmap inst $used {$inst getName}] \n]
close $file
set file [open $folder/changed_nets.txt w]
puts $file [join $changed \n]
close $file
puts "metal route: [llength $changed] nets to route: [join $changed { }]"

# the patched netlist with every other wire as it was, into which the new routes are spliced
write_def $folder/patched.def

# every other net is held: its wires and vias become special wiring, which the router treats as fixed
proc hold {net} {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

set held 0
set shapes 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
    if {[$net getWire] eq "NULL"} {
        $net setSpecial
        incr unrouted
        continue
    }
    incr shapes [hold $net]
    incr held
}
puts "metal route: $unrouted nets without wires held as they are"

puts "metal route: $held nets held with $shapes shapes"

# the change stays on met1 to met3, so that met4 and met5 keep their masks
set_routing_layers -signal met1-met3 -clock met2-met3
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $folder/congestion.rpt -verbose
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer met1 -top_routing_layer met3 -verbose 1

# the held wires go before the new routes are written out, since the DEF writer refuses some of their patches as
# special wiring; the patched DEF keeps the originals
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
    }
}
write_def $folder/change.def
