# the compact derivative's floorplan: outline, band stack, macros, pins and regions, each derived from the limits, the
# macros and the netlist; it fails when the stack does not fit after snapping, or when a region's cells after repair
# exceed its free area at the placement density (the Specification, Floorplan, The compact derivative)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set site_width 0.46
set row_height 2.72
source flow/lib/units.tcl

# --- outline -------------------------------------------------------------------------------------------------------
# the base's margins between die and core, in rows and sites
set margin_x [expr {($frozen_die_width - $frozen_core_width) / 2}]
set margin_y [expr {($frozen_die_height - $frozen_core_height) / 2}]
lassign $compact_aspect aspect_min aspect_max
set best {}
set base_rows [expr {round($frozen_core_height / $row_height)}]
for {set rows [expr {$base_rows / 2}]} {$rows <= $base_rows} {incr rows} {
    set core_h [expr {$rows * $row_height}]
    set die_h [expr {$core_h + 2 * $margin_y}]
    set die_w_max [expr {min($compact_die_area / $die_h, $aspect_max * $die_h)}]
    set sites [expr {int(floor(($die_w_max - 2 * $margin_x) / $site_width + 1e-9))}]
    set core_w [expr {$sites * $site_width}]
    set die_w [expr {$core_w + 2 * $margin_x}]
    set aspect [expr {$die_w / $die_h}]
    if {$aspect < $aspect_min || $die_w * $die_h > $compact_die_area} continue
    set area [expr {$core_w * $core_h}]
    if {![llength $best] || $area > [lindex $best 0] + 1e-6} {
        set best [list $area $rows $sites]
    }
}
if {![llength $best]} {
    fail "no outline meets the die area of $compact_die_area um2 at an aspect of $aspect_min to $aspect_max"
}
lassign $best unused rows sites
if {[info exists compact_rows]} {
    # a case of the floorplan check: an outline of fewer rows
    set rows $compact_rows
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.2f x %.2f um = %.0f um2 (at most %.0f), width over height %.4f; core %.2f x %.2f um, %d rows of %d sites" \
    $die_width $die_height [expr {$die_width * $die_height}] $compact_die_area [expr {$die_width / $die_height}] \
    $core_width $core_height $rows $sites]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2 in %d instances, utilization %.1f%%, free area %.0f um2" \
    $cell_area $macro_area [llength [macros]] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {$core_width * $core_height - $macro_area}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

proc require_macro {pattern} {
    set inst [find_macro $pattern]
    if {$inst eq ""} {
        fail "no macro instance matches $pattern"
    }
    return $inst
}
proc width_of {inst} { return [microns [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [microns [[$inst getMaster] getHeight]] }
proc snap_top {top direction} {
    global sram_grid sram_grid_offset
    set steps [expr {($top - $sram_grid_offset) / $sram_grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$steps * $sram_grid + $sram_grid_offset}]
}
proc on_site {x} {
    global site_width core_x0
    return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}
proc put_macro {inst x y orientation} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# --- band stack, south to north ------------------------------------------------------------------------------------
# the margins under the south row and over the north row hold only the tie cells of the macros' unused port-1 pins
# that face them: each is the macros' halo and tie_rows rows of cells, before the rows' tops are snapped
set south_gap [expr {$macro_halo + $tie_rows * $row_height}]
set tie_channel $south_gap
# south macro row, flipped so that port 0 faces the loop band: phase store 0, the frequency table centred, phase store 2
set phase_store0 [require_macro *u_phase_store0.*]
set freq_table [require_macro *u_freq_table.*]
set phase_store2 [require_macro *u_phase_store2.*]
set south_height [height_of $freq_table]
set south_top [snap_top [expr {$core_y0 + $south_gap + $south_height}] up]
set south_y [expr {$south_top - $south_height}]
put_macro $phase_store0 $core_x0 $south_y MX
put_macro $freq_table [on_site [expr {$core_x0 + ($core_width - [width_of $freq_table]) / 2}]] $south_y MX
put_macro $phase_store2 [expr {$core_x1 - [width_of $phase_store2]}] $south_y MX

# the corridor holds the raw pins of one edge on met3 tracks; its wires run on met1 and met3
set raw_pins [llength [get_ports -quiet raw_in_*]]
if {$raw_pins != $corridor_wires} {
    fail "the corridor carries $corridor_wires wires, but raw_in_* has $raw_pins ports"
}
# the raw pins take the tracks of each layer in corridor_pin_layers in turn, at the widest of their pitches
set pin_pitch 0.0
foreach layer $corridor_pin_layers {
    set pin_pitch [expr {max($pin_pitch, [microns [[$tech findLayer $layer] getPitch]])}]
}
set per_layer [expr {int(ceil(double($raw_pins) / [llength $corridor_pin_layers]))}]
set pin_span [expr {$per_layer * $pin_pitch + 2 * $corridor_pin_margin}]
# the corridor's tracks that its wires can use, per um of its height: each layer's tracks less the router's reserve,
# met1's also less the cells' rails
set usable 0.0
foreach layer $corridor_layers {
    set share [expr {1.0 - [dict get $route_adjustments $layer]}]
    if {$layer eq "met1"} {
        set share [expr {$share * (1.0 - $rail_width / $row_height)}]
    }
    set usable [expr {$usable + $share / [microns [[$tech findLayer $layer] getPitch]]}]
}
set wire_span [expr {$corridor_wires / $corridor_track_use / $usable}]
set corridor [expr {ceil(max($pin_span, $wire_span) / $row_height) * $row_height}]
puts [format "floorplan: corridor pins take %.1f um; its %d wires at %.0f%% of the %.2f usable tracks per um take %.1f um" \
    $pin_span $corridor_wires [expr {100 * $corridor_track_use}] $usable $wire_span]
set corridor_y0 [expr {$core_y1 - $corridor}]
set tracks 0
foreach layer $corridor_layers {
    set tracks [expr {$tracks + int($corridor / [microns [[$tech findLayer $layer] getPitch]])}]
}
puts [format "floorplan: corridor %.2f um for %d pins at %.2f um on each of %s; %d tracks on %s take its %d wires at %.0f%%" \
    $corridor $raw_pins $pin_pitch [join $corridor_pin_layers " and "] $tracks [join $corridor_layers " and "] $corridor_wires \
    [expr {100.0 * $corridor_wires / $tracks}]]


# north macro row, port 0 facing the loop band, under the tie channel
set phase_store1 [require_macro *u_phase_store1.*]
set histogram [require_macro *u_histogram.*]
set phase_store3 [require_macro *u_phase_store3.*]
set north_top [snap_top [expr {$corridor_y0 - $tie_channel}] down]
put_macro $phase_store1 $core_x0 [expr {$north_top - [height_of $phase_store1]}] R0
put_macro $histogram [on_site [expr {$core_x0 + ($core_width - [width_of $histogram]) / 2}]] \
    [expr {$north_top - [height_of $histogram]}] R0
put_macro $phase_store3 [expr {$core_x1 - [width_of $phase_store3]}] [expr {$north_top - [height_of $phase_store3]}] R0
set north_y [expr {min($north_top - [height_of $phase_store1], $north_top - [height_of $histogram], $north_top - [height_of $phase_store3])}]

# loop band between the rows, with each table at its centre after snapping
set band_y0 $south_top
set band_y1 $north_y
set table0 [require_macro *u_table0.*]
set table1 [require_macro *u_table1.*]
set table_width [width_of $table0]
set table_height [height_of $table0]
set table_top [snap_top [expr {($band_y0 + $band_y1 + $table_height) / 2 + $table_shift}] down]
set table_y [expr {$table_top - $table_height}]
set below [expr {$table_y - $band_y0}]
set above [expr {$band_y1 - $table_top}]
puts [format "floorplan: stack %.2f south + %.2f row + %.2f band + %.2f row + %.2f ties + %.2f corridor = %.2f um; the table has %.2f um below and %.2f above after snapping, at least %.1f needed" \
    [expr {$south_y - $core_y0}] $south_height [expr {$band_y1 - $band_y0}] [expr {$north_top - $north_y}] \
    [expr {$corridor_y0 - $north_top}] $corridor $core_height $below $above $sram_spacing]
if {min($below, $above) < $sram_spacing - 1e-6} {
    fail "the bands do not fit: the loop band is [format %.2f [expr {$band_y1 - $band_y0}]] um of a core [format %.2f $core_height] um tall, and the table, snapped, has [format %.2f $below] um below and [format %.2f $above] um above it, against $sram_spacing um"
}

# --- regions ------------------------------------------------------------------------------------------------------
# free area of a list of boxes: less the macros, each with its halo, in which no rows are made
proc find_halos {} {
    global macro_halos macro_halo
    set macro_halos {}
    foreach inst [macros] {
        lassign [box_of $inst] x0 y0 x1 y1
        lappend macro_halos [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    }
}
find_halos
# a box may carry a fifth element, the share of the placement density that a partial blockage leaves it
proc free_area {boxes} {
    global macro_halos
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1 weight
        if {$weight eq ""} {
            set weight 1.0
        }
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
        foreach halo $macro_halos {
            lassign $halo hx0 hy0 hx1 hy1
            set w [expr {min($x1, $hx1) - max($x0, $hx0)}]
            set h [expr {min($y1, $hy1) - max($y0, $hy0)}]
            if {$w > 0 && $h > 0} {
                set box_area [expr {$box_area - $w * $h}]
            }
        }
        set area [expr {$area + $weight * $box_area}]
    }
    return $area
}

# each region's synthesized cells, and the free area that they need after repair at the placement density
set unit_cells [unit_members $unit_registers [concat $table_ports $memory_ports] $shared_unit $gathering_units $apart_units]

# units read through a multiplexer of their own: the gates that gather only from such a unit into the register file
# join it, so that its read data, not every register that it holds, leaves its region
if {[info exists reading_units]} {
    set gathering_mask 0
    foreach unit $gathering_units {
        set gathering_mask [expr {$gathering_mask | $unit_bits($unit)}]
    }
    set shared_cells {}
    set moved [dict create]
    foreach inst [dict get $unit_cells $shared_unit] {
        set owner ""
        if {![is_register $inst] && [fanout_mask $inst] == ([fanout_mask $inst] & $gathering_mask)} {
            set sources [expr {[fanin_mask $inst] & ~$gathering_mask}]
            foreach unit $reading_units {
                if {$sources == $unit_bits($unit)} {
                    set owner $unit
                }
            }
        }
        if {$owner eq ""} {
            lappend shared_cells $inst
        } else {
            dict lappend unit_cells $owner $inst
            dict incr moved $owner
        }
    }
    dict for {unit count} $moved {
        puts "floorplan: $count gates of $shared_unit gather for the register file from $unit alone and join it"
    }
    dict set unit_cells $shared_unit $shared_cells
}
set port_gate_names [dict keys $port_gates]
set synthesized [dict create]
dict for {unit insts} $unit_cells {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    dict set synthesized $unit $area
}
proc needed {unit density} {
    global synthesized repair_growth tap_share
    return [expr {[dict get $synthesized $unit] * $repair_growth / ($density - $tap_share)}]
}

# row gaps between the macros of each row
proc row_gaps {row_insts y0 y1} {
    global macro_halo
    set boxes [lsort -real -index 0 [lmap inst $row_insts { box_of $inst }]]
    set gaps {}
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        lappend gaps [list [expr {[lindex $left 2] + $macro_halo}] $y0 [expr {[lindex $right 0] - $macro_halo}] $y1]
    }
    return $gaps
}
proc register_width {density} {
    global band_y1 corridor_y0 macro_halo register_mouth_depth register_mouth_density place_density
    set weight [expr {$register_mouth_density / 100.0 / $place_density}]
    set height [expr {$corridor_y0 - $band_y1 - (1 - $weight) * $register_mouth_depth}]
    return [expr {[needed registers $density] / $height + 2 * $macro_halo}]
}

# the row gaps that each region takes besides its band boxes, by name (the settings' row_gaps)
proc find_gaps {} {
    global phase_store0 freq_table phase_store2 phase_store1 histogram phase_store3 core_y0 band_y0 band_y1 corridor_y0
    global south_west_gap south_east_gap north_west_gap north_east_gap unit_gaps row_gaps register_gap north_west_rest
    global histogram_place density place_density site_width
    lassign [row_gaps [list $phase_store0 $freq_table $phase_store2] $core_y0 $band_y0] south_west_gap south_east_gap
    lassign [row_gaps [list $phase_store1 $histogram $phase_store3] $band_y1 $corridor_y0] north_west_gap north_east_gap
    # the register file under its pins in the north row's west gap; with the histogram to the east, only as wide as
    # its cells need at the density, and the rest of the gap, over the hop logic's band, is another gap
    set register_gap $north_west_gap
    set north_west_rest {}
    if {$histogram_place eq "east"} {
        lassign $north_west_gap x0 y0 x1 y1
        set width [expr {[register_width [expr {[info exists density] ? $density : $place_density}]] - 2 * [set ::macro_halo]}]
        set split [expr {$x0 + ceil($width / $site_width) * $site_width}]
        set register_gap [list $x0 $y0 $split $y1]
        set north_west_rest [list $split $y0 $x1 $y1]
    }
    set named_gaps [dict create south_west $south_west_gap south_east $south_east_gap north_east $north_east_gap \
        north_west $north_west_rest]
    set unit_gaps [dict create]
    foreach {unit names} $row_gaps {
        dict set unit_gaps $unit [lmap name $names { dict get $named_gaps $name }]
    }
}
find_gaps

# the boxes of each loop in a tile, from its west edge, the table's west edge and its east edge: the even loop west of
# the table, the odd loop east of it; with open channels the even loop also takes the channel under the table and the
# odd loop the channel over it and the table's south-east corner, where its port-1 address pins are
proc tile_boxes {tile_x0 table_x0 tile_x1} {
    global band_y0 band_y1 table_y table_top table_width odd_loop_corner channel_density place_density
    set table_x1 [expr {$table_x0 + $table_width}]
    set corner_x [expr {$table_x1 - $odd_loop_corner}]
    set even [list [list $tile_x0 $band_y0 $table_x0 $band_y1]]
    set odd [list [list $table_x1 $band_y0 $tile_x1 $band_y1]]
    if {$channel_density > 0} {
        set weight [expr {min(1.0, $channel_density / 100.0 / $place_density)}]
        lappend even [list $table_x0 $band_y0 $corner_x $table_y $weight]
        lappend odd [list $table_x0 $table_top $table_x1 $band_y1 $weight] [list $corner_x $band_y0 $table_x1 $table_y $weight]
    }
    # the channels' mouths, at their density limit, hold less of the loops beside them
    lassign $::channel_mouth mouth_width mouth_density
    if {$mouth_width > 0} {
        set weight [expr {-(1.0 - $mouth_density / 100.0 / $place_density)}]
        foreach {bottom top} [list $band_y0 $table_y $table_top $band_y1] {
            lappend even [list [expr {$table_x0 - $mouth_width}] $bottom $table_x0 $top $weight]
            lappend odd [list $table_x1 $bottom [expr {$table_x1 + $mouth_width}] $top $weight]
        }
    }
    return [list $even $odd]
}

proc with_gaps {unit boxes} {
    global unit_gaps
    if {![dict exists $unit_gaps $unit]} {
        return $boxes
    }
    return [concat $boxes [dict get $unit_gaps $unit]]
}

# the narrowest strip, in sites, that gives a region its free area with the row gaps that it takes
proc strip_for {unit density make} {
    global site_width core_x1
    set need [needed $unit $density]
    for {set strip 0.0} {$strip < $core_x1} {set strip [expr {$strip + $site_width}]} {
        if {[free_area [with_gaps $unit [apply $make $strip]]] >= $need} {
            return $strip
        }
    }
    fail "no strip gives $unit its free area"
}

# the tiles at a density: tile 0 from the west edge, the FIFO from the east edge and tile 1 west of it; the hop logic
# takes the rest of the band between them, with the row gaps that it reaches
# outboard tiles: both loops of a tile between the die's edge and their table, the even one under the odd one, each
# under or over its phase store's port-0 pins, with the table's data pins facing them in tile 0
proc outboard_boxes {x0 x1} {
    global band_y0 band_y1 synthesized
    set even [dict get $synthesized [expr {$x0 < 1000 ? "loop0" : "loop2"}]]
    set odd [dict get $synthesized [expr {$x0 < 1000 ? "loop1" : "loop3"}]]
    set split [expr {$band_y0 + ($band_y1 - $band_y0) * $even / ($even + $odd)}]
    return [list [list [list $x0 $band_y0 $x1 $split]] [list [list $x0 $split $x1 $band_y1]]]
}
# the loops of a tile with its table at the die's edge: the band between x0 and x1 split at the loops' share, with the
# row gaps that each loop takes
proc edge_boxes {tile x0 x1} {
    global band_y0 band_y1 synthesized
    lassign [expr {$tile ? {loop2 loop3} : {loop0 loop1}}] even odd
    set split [expr {$band_y0 + ($band_y1 - $band_y0) * [dict get $synthesized $even] / ([dict get $synthesized $even] + [dict get $synthesized $odd])}]
    return [list [with_gaps $even [list [list $x0 $band_y0 $x1 $split]]] [with_gaps $odd [list [list $x0 $split $x1 $band_y1]]]]
}
proc width_for {need make} {
    global site_width core_x1
    for {set strip 0.0} {$strip < $core_x1} {set strip [expr {$strip + $site_width}]} {
        if {[free_area [apply $make $strip]] >= $need} {
            return $strip
        }
    }
    fail "no width gives its free area"
}

proc layout_at {density} {
    global core_x0 core_x1 band_y0 band_y1 table_width macro_halo site_width unit_gaps tile_style table_access
    set layout [dict create]
    set fifo [strip_for fifo $density [list strip "list \[list \[expr {$core_x1 - \$strip}\] $band_y0 $core_x1 $band_y1\]"]]
    set fifo_x0 [expr {$core_x1 - $fifo}]
    if {$tile_style eq "edge"} {
        # tables at the die's edges, the loops of each tile inboard of their table, the even one under the odd one; the
        # FIFO west of table 1; the hop logic between the tiles
        set table0_x [expr {$core_x0 + $table_access}]
        set table1_x [expr {$core_x1 - $table_access - $table_width}]
        set fifo [width_for [needed fifo $density] [list strip "list \[list \[expr {$table1_x - $macro_halo - \$strip}\] $band_y0 \[expr {$table1_x - $macro_halo}\] $band_y1\]"]]
        set fifo_x0 [expr {$table1_x - $macro_halo - $fifo}]
        set x0 [expr {$table0_x + $table_width + $macro_halo}]
        set west 0.0
        foreach index {0 1} unit {loop0 loop1} {
            set west [expr {max($west, [width_for [needed $unit $density] \
                [list strip "lindex \[edge_boxes 0 $x0 \[expr {$x0 + \$strip}\]\] $index"]])}]
        }
        set east 0.0
        foreach index {0 1} unit {loop2 loop3} {
            set east [expr {max($east, [width_for [needed $unit $density] \
                [list strip "lindex \[edge_boxes 1 \[expr {$fifo_x0 - \$strip}\] $fifo_x0\] $index"]])}]
        }
        dict set layout fifo_x0 $fifo_x0
        dict set layout table0_x $table0_x
        dict set layout tile0_x1 [expr {$x0 + $west}]
        dict set layout table1_x $table1_x
        dict set layout tile1_x0 [expr {$fifo_x0 - $east}]
        set hop [with_gaps hop [list [list [expr {$x0 + $west}] $band_y0 [expr {$fifo_x0 - $east}] $band_y1]]]
        set fits [expr {$fifo_x0 - $east > $x0 + $west && [free_area $hop] >= [needed hop $density]}]
        dict set layout fits $fits
        return $layout
    }
    if {$tile_style eq "outboard"} {
        set need [expr {[needed loop0 $density] + [needed loop1 $density]}]
        set west [width_for $need [list strip "list \[list $core_x0 $band_y0 \[expr {$core_x0 + \$strip}\] $band_y1\]"]]
        set table0_x [expr {$core_x0 + $west + $macro_halo}]
        set need [expr {[needed loop2 $density] + [needed loop3 $density]}]
        set east [width_for $need [list strip "list \[list \[expr {$fifo_x0 - \$strip}\] $band_y0 $fifo_x0 $band_y1\]"]]
        set table1_x [expr {$fifo_x0 - $east - $macro_halo - $table_width}]
        dict set layout fifo_x0 $fifo_x0
        dict set layout table0_x $table0_x
        dict set layout tile0_x1 [expr {$table0_x + $table_width}]
        dict set layout table1_x $table1_x
        dict set layout tile1_x0 $table1_x
        set hop [with_gaps hop [list [list [expr {$table0_x + $table_width}] $band_y0 $table1_x $band_y1]]]
        set fits [expr {$table1_x > $table0_x + $table_width && [free_area $hop] >= [needed hop $density]}]
        foreach {unit gaps} $unit_gaps {
            if {$unit ni {loop0 loop1 loop2 loop3 hop fifo} && [free_area $gaps] < [needed $unit $density]} {
                set fits 0
            }
        }
        dict set layout fits $fits
        return $layout
    }
    # tile 0: the even loop's strip sets the table, the odd loop's the tile's east edge
    set west [strip_for loop0 $density [list strip "lindex \[tile_boxes $core_x0 \[expr {$core_x0 + \$strip}\] \[expr {$core_x0 + \$strip + $table_width + 1000}\]\] 0"]]
    set table0_x [expr {$core_x0 + $west}]
    set east [strip_for loop1 $density [list strip "lindex \[tile_boxes $core_x0 $table0_x \[expr {$table0_x + $table_width + \$strip}\]\] 1"]]
    set tile0_x1 [expr {$table0_x + $table_width + $east}]
    # tile 1 alike from the FIFO westwards: the odd loop's strip sets the table, the even loop's the tile's west edge
    set east [strip_for loop3 $density [list strip "lindex \[tile_boxes 0 \[expr {$fifo_x0 - \$strip - $table_width}\] $fifo_x0\] 1"]]
    set table1_x [expr {$fifo_x0 - $east - $table_width}]
    set west [strip_for loop2 $density [list strip "lindex \[tile_boxes \[expr {$table1_x - \$strip}\] $table1_x $fifo_x0\] 0"]]
    set tile1_x0 [expr {$table1_x - $west}]
    dict set layout fifo_x0 $fifo_x0
    dict set layout table0_x $table0_x
    dict set layout tile0_x1 $tile0_x1
    dict set layout table1_x $table1_x
    dict set layout tile1_x0 $tile1_x0
    set hop [with_gaps hop [list [list $tile0_x1 $band_y0 $tile1_x0 $band_y1]]]
    set fits [expr {$tile1_x0 > $tile0_x1 && [free_area $hop] >= [needed hop $density]}]
    foreach {unit gaps} $unit_gaps {
        if {$unit ni {loop0 loop1 loop2 loop3 hop fifo} && [free_area $gaps] < [needed $unit $density]} {
            set fits 0
        }
    }
    dict set layout fits $fits
    return $layout
}

# the lowest density at which every region fits, no higher than the placement density: the room left over is spread
# over the regions in proportion to their cells
proc spread {} {
    global place_density tap_share
    set high $place_density
    set layout [layout_at $high]
    if {![dict get $layout fits]} {
        return [list $high $layout]
    }
    set low [expr {$tap_share + 0.05}]
    while {$high - $low > 0.002} {
        set middle [expr {($low + $high) / 2}]
        if {[dict get [layout_at $middle] fits] } {
            set high $middle
        } else {
            set low $middle
        }
    }
    return [list $high [layout_at $high]]
}
lassign [spread] density layout

# the hop logic's macros, the frequency table under its band and the histogram over it, each with its port-0 pins
# centred on the band, as far as the spacing to the phase stores allows; then the regions are spread again
proc pin_centre {inst} {
    set sum 0.0
    set count 0
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || ![regexp {^[a-z]+0} [$mterm getName]]} continue
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set sum [expr {$sum + ([$geometry xMin] + [$geometry xMax]) / 2.0}]
                incr count
            }
        }
    }
    return [expr {[microns [expr {$sum / $count}]]}]
}
# the histogram stands east of the register gap, which is as wide as the register file's cells need at the density,
# and the statistics take the gap east of it
foreach pass {1 2} {
    set band_centre [expr {([dict get $layout tile0_x1] + [dict get $layout tile1_x0]) / 2}]
    set lowest [expr {[lindex [box_of $phase_store0] 2] + $sram_spacing}]
    set highest [expr {[lindex [box_of $phase_store2] 0] - $sram_spacing - [width_of $freq_table]}]
    put_macro $freq_table [on_site [expr {min($highest, max($lowest, $band_centre - [pin_centre $freq_table]))}]] $south_y MX
    if {$histogram_place eq "registers"} {
        set x [expr {[lindex [box_of $phase_store1] 2] + max($sram_spacing, [register_width $density])}]
    } elseif {$histogram_place eq "east"} {
        set x [expr {[lindex [box_of $phase_store3] 0] - $sram_spacing - [width_of $histogram] - $site_width / 2}]
    } else {
        set lowest [expr {[lindex [box_of $phase_store1] 2] + $sram_spacing}]
        set highest [expr {[lindex [box_of $phase_store3] 0] - $sram_spacing - [width_of $histogram]}]
        set x [expr {min($highest, max($lowest, $band_centre - [pin_centre $histogram]))}]
    }
    put_macro $histogram [on_site $x] [expr {$north_top - [height_of $histogram]}] R0
    find_halos
    find_gaps
    lassign [spread] density layout
}
lassign $register_gap register_gap_x0 unused register_gap_x1
if {[info exists compact_fifo_width]} {
    # a case of the floorplan check: a FIFO region narrower than its cells need
    dict set layout fifo_x0 [expr {$core_x1 - $compact_fifo_width}]
}
dict with layout {}
put_macro $table0 [on_site $table0_x] $table_y R0
put_macro $table1 [on_site $table1_x] $table_y R0
set table0_x [microns [[$table0 getBBox] xMin]]
set table1_x [microns [[$table1 getBBox] xMin]]
puts [format "floorplan: regions spread to %.1f%% after repair; tile 0 from %.2f to %.2f um with its table at %.2f, the hop logic to %.2f, tile 1 to %.2f with its table at %.2f, the FIFO to %.2f" \
    [expr {100 * $density}] $core_x0 $tile0_x1 $table0_x $tile1_x0 $fifo_x0 $table1_x $core_x1]

# every SRAM apart from the others by sram_spacing
foreach a [macros] {
    foreach b [macros] {
        if {$a eq $b} continue
        lassign [box_of $a] ax0 ay0 ax1 ay1
        lassign [box_of $b] bx0 by0 bx1 by1
        set gap [expr {max(max($bx0 - $ax1, $ax0 - $bx1), max($by0 - $ay1, $ay0 - $by1))}]
        if {$gap < $sram_spacing - 1e-6} {
            fail "[$a getName] and [$b getName] are [format %.1f $gap] um apart"
        }
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
set_routing_layers -signal $signal_layers -clock $clock_layers

# --- pins, on the base's edges in the base's order -------------------------------------------------------------------
proc bus_order {names} {
    return [lsort -command {apply {{a b} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
        regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
        if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
        if {$index_a eq ""} { set index_a -1 }
        if {$index_b eq ""} { set index_b -1 }
        return [expr {$index_a - $index_b}]
    }}} $names]
}
proc place_pin_row {patterns edge from to layer} {
    global die_x1 die_y1
    set names {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} {
            fail "no port matches $pattern"
        }
        foreach port $found {
            lappend names [get_name $port]
        }
    }
    set names [bus_order $names]
    set count [llength $names]
    set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    if {$count > 1 && $step < $pitch} {
        fail "$count pins do not fit between $from and $to um on the $edge edge"
    }
    set position $from
    foreach name $names {
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $die_x1 $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_y1] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    puts [format "floorplan: %d pins on the %s edge from %.1f to %.1f um" $count $edge $from $to]
}

# a row of pins over several spans of an edge, in order, each span taking its share by length
proc place_pin_spans {patterns edge spans layer} {
    global die_x1 die_y1
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    set names [bus_order $names]
    set total 0.0
    foreach span $spans {
        set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
    }
    set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
    set step [expr {($total - [llength $spans] * $pitch) / [llength $names]}]
    if {$step < $pitch} {
        fail "[llength $names] pins do not fit on the $edge edge in [format %.1f $total] um"
    }
    set index 0
    foreach span $spans {
        lassign $span from to
        for {set position [expr {$from + $step / 2}]} {$position < $to && $index < [llength $names]} {set position [expr {$position + $step}]} {
            set location [expr {$edge eq "west" ? [list 0 $position] : [list $die_x1 $position]}]
            place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
            incr index
        }
    }
    if {$index < [llength $names]} {
        fail "[expr {[llength $names] - $index}] pins were left over on the $edge edge"
    }
    puts [format "floorplan: %d pins on the %s edge in %d spans of %.1f um" [llength $names] $edge [llength $spans] $total]
}

set pin_margin 20.0
if {$tile_style eq "edge"} {
    # the band's pins where no table stands in front of them: beside the channels over and under the edge's table
    set band_spans [list [list [expr {$band_y0 + $macro_halo}] [expr {$table_y - $macro_halo}]] \
        [list [expr {$table_top + $macro_halo}] [expr {$band_y1 - $macro_halo}]]]
    place_pin_spans {s_axis_tvalid s_axis_tready s_axis_tdata[*] hop_valid hop_state[*]} west $band_spans $pin_hor_layer
    place_pin_spans {res_valid res_ready res_data[*]} east $band_spans $pin_hor_layer
} else {
place_pin_row {s_axis_tvalid s_axis_tready s_axis_tdata[*] hop_valid hop_state[*]} west \
    [expr {$band_y0 + $pin_margin}] [expr {$band_y1 - $pin_margin}] $pin_hor_layer
place_pin_row {res_valid res_ready res_data[*]} east \
    [expr {$band_y0 + $pin_margin}] [expr {$band_y1 - $pin_margin}] $pin_hor_layer
}
# the raw pins in bus order, each on the next layer of corridor_pin_layers in turn, every layer's pins at pin_pitch
proc place_corridor_pins {patterns edge from} {
    global die_x1 corridor_pin_layers pin_pitch
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    set names [bus_order $names]
    set layers [llength $corridor_pin_layers]
    set index 0
    foreach name $names {
        set layer [lindex $corridor_pin_layers [expr {$index % $layers}]]
        set position [expr {$from + $index * $pin_pitch / $layers}]
        place_pin -pin_name $name -layer $layer -location [list [expr {$edge eq "west" ? 0 : $die_x1}] $position] -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %d pins on the %s edge from %.1f to %.1f um on %s in turn" [llength $names] $edge $from \
        [expr {$from + ($index - 1) * $pin_pitch / $layers}] [join $corridor_pin_layers " and "]]
}
place_corridor_pins {raw_in_valid raw_in_data[*]} west [expr {$corridor_y0 + $corridor_pin_margin}]
place_corridor_pins {raw_out_valid raw_out_data[*]} east [expr {$corridor_y0 + $corridor_pin_margin}]
place_pin_row {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]} north \
    [expr {$register_gap_x0 + $pin_margin}] [expr {$register_gap_x1 - $pin_margin}] $pin_ver_layer
lassign $south_west_gap south_gap_x0 unused south_gap_x1
place_pin_row {clk_core clk_reg rst_core_n rst_reg_n test_mode scan_en scan_in[*] scan_out[*]} south \
    [expr {$south_gap_x0 + $pin_margin}] [expr {$south_gap_x1 - $pin_margin}] $pin_ver_layer
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port [$bterm getName] has no pin"
    }
}

# --- regions, each checked against its cells ---------------------------------------------------------------------------
set region_file [open $build/floorplan/regions.txt w]
set region_failures {}
proc add_region {name boxes {members ""}} {
    global unit_cells region_file port_gate_names place_density synthesized repair_growth tap_share region_failures
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1 weight
        if {$weight ne "" && $weight < 0} continue
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        puts $region_file [format "%s %.2f %.2f %.2f %.2f" $name $x0 $y0 $x1 $y1]
    }
    set group [odb::dbGroup_create $region $name]
    if {$members eq ""} {
        set members {}
        foreach inst [dict get $unit_cells $name] {
            if {[$inst getName] ni $port_gate_names} {
                lappend members $inst
            }
        }
    }
    set area 0.0
    foreach inst $members {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set free [free_area $boxes]
    set repaired [expr {$area * $repair_growth + $tap_share * $free}]
    puts [format "floorplan: region %-9s %6d cells, %8.0f um2 synthesized, %8.0f um2 after repair in %8.0f um2 free: %5.1f%%" \
        $name [llength $members] $area $repaired $free [expr {100 * $repaired / $free}]]
    if {$repaired > $place_density * $free} {
        lappend region_failures "$name [format %.1f [expr {100 * $repaired / $free}]]%"
    }
}

if {$tile_style eq "edge"} {
    lassign [edge_boxes 0 [expr {$table0_x + $table_width + $macro_halo}] $tile0_x1] loop0 loop1
    lassign [edge_boxes 1 $tile1_x0 $fifo_x0] loop2 loop3
    # edge_boxes has added the gaps already
    set gaps_taken [concat {*}[dict values $unit_gaps]]
    foreach unit {loop0 loop1 loop2 loop3} {
        dict set unit_gaps $unit {}
    }
} elseif {$tile_style eq "outboard"} {
    lassign [outboard_boxes $core_x0 [expr {$table0_x - $macro_halo}]] loop0 loop1
    lassign [outboard_boxes [expr {$table1_x + $table_width + $macro_halo}] $fifo_x0] loop2 loop3
} else {
    lassign [tile_boxes $core_x0 $table0_x $tile0_x1] loop0 loop1
    lassign [tile_boxes $tile1_x0 $table1_x $fifo_x0] loop2 loop3
}
add_region loop0 [with_gaps loop0 $loop0]
add_region loop1 [with_gaps loop1 $loop1]
add_region loop2 [with_gaps loop2 $loop2]
add_region loop3 [with_gaps loop3 $loop3]
add_region hop [with_gaps hop [list [list $tile0_x1 $band_y0 $tile1_x0 $band_y1]]]
add_region fifo [list [list $fifo_x0 $band_y0 [expr {$tile_style eq "edge" ? $table1_x - $macro_halo : $core_x1}] $band_y1]]
add_region pass1 [list [list $core_x0 $corridor_y0 [expr {$core_x0 + $pass_stage_width}] $core_y1]]
add_region pass2 [list [list [expr {$core_x1 - $pass_stage_width}] $corridor_y0 $core_x1 $core_y1]]
# the register gap: its lower part, the mouth, at the mouth's density
set mouth_top [expr {$band_y1 + $register_mouth_depth}]
add_region registers [list [list $register_gap_x0 $band_y1 $register_gap_x1 $mouth_top \
    [expr {$register_mouth_density / 100.0 / $place_density}]] [list $register_gap_x0 $mouth_top $register_gap_x1 $corridor_y0]]

# units that take row gaps alone
foreach {unit unused} $unit_registers {
    if {$unit ni {loop0 loop1 loop2 loop3 hop fifo pass1 pass2 registers}} {
        add_region $unit [with_gaps $unit {}]
    }
}

# the clock gates that an input port enables, at their pins
foreach {name port} $port_gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no clock gate $name"
    }
    set pin [[$block findBTerm $port] getBPins]
    set box [[lindex $pin 0] getBBox]
    set x [expr {max($core_x0, min($core_x1 - $port_gate_box, [microns [$box xMin]] - $port_gate_box / 2))}]
    set y [expr {max($core_y0, min($core_y1 - $port_gate_box, [microns [$box yMin]] - $port_gate_box / 2))}]
    add_region [string map {. _} [lindex [split $name .] 1]] [list [list $x $y [expr {$x + $port_gate_box}] [expr {$y + $port_gate_box}]]] [list $inst]
}
close $region_file

if {[llength $region_failures]} {
    fail "the regions do not hold their cells after repair at the placement density of [format %.0f [expr {100 * $place_density}]]%: [join $region_failures {, }]"
}

# the corridor between the stages takes only the buffers of its long wires
create_blockage -soft -region [list [expr {$core_x0 + $pass_stage_width}] $corridor_y0 \
    [expr {$core_x1 - $pass_stage_width}] $core_y1]

# channels between a table and the macro row above or below it: both macros have pins along the channel, so unless
# the loops take them, they are kept clear of cells during global placement and left to the wires into those pins
set channel_file [open $build/floorplan/channels.txt w]
foreach table [list $table0 $table1] {
    lassign [box_of $table] x0 y0 x1 y1
    foreach {bottom top} [list $band_y0 [expr {$y0 - $macro_halo}] [expr {$y1 + $macro_halo}] $band_y1] {
        set box [list $x0 [expr {max($bottom, $band_y0 + $macro_halo)}] $x1 [expr {min($top, $band_y1 - $macro_halo)}]]
        if {$channel_density > 0} {
            puts $channel_file [format "%.2f %.2f %.2f %.2f %d" {*}$box $channel_density]
            puts [format "floorplan: channel of %s from %.1f to %.1f um, at most %d%% cells" [$table getName] $bottom $top $channel_density]
        } else {
            create_blockage -soft -region $box
            puts [format "floorplan: channel of %s from %.1f to %.1f um, kept clear" [$table getName] $bottom $top]
        }
        lassign $channel_mouth mouth_width mouth_density
        if {$mouth_width > 0} {
            lassign $box unused box_y0 unused box_y1
            foreach mouth [list [list [expr {$x0 - $mouth_width}] $box_y0 $x0 $box_y1] [list $x1 $box_y0 [expr {$x1 + $mouth_width}] $box_y1]] {
                if {$mouth_density > 0} {
                    puts $channel_file [format "%.2f %.2f %.2f %.2f %d" {*}$mouth $mouth_density]
                } else {
                    create_blockage -soft -region $mouth
                }
            }
            puts [format "floorplan: mouths of that channel %.1f um wide, at most %d%% cells" $mouth_width $mouth_density]
        }
    }
}
close $channel_file

# the register gap's mouth, at its lower edge, over the gap's width: its density limit for placement
set file [open $build/floorplan/density_limits.txt w]
puts $file [format "%.2f %.2f %.2f %.2f %d" $register_gap_x0 [expr {$band_y1 - $register_mouth_depth}] \
    $register_gap_x1 [expr {$band_y1 + $register_mouth_depth}] $register_mouth_density]
set channel_file [open $build/floorplan/channels.txt]
puts -nonewline $file [read $channel_file]
close $channel_file
# the row gaps that no region takes hold the clock pins' buffers, the ties and the spares, and are kept nearly empty in
# global placement, which would otherwise fill them with the few cells that no unit claims, far from their units
set taken [expr {[info exists gaps_taken] ? $gaps_taken : [concat {*}[dict values $unit_gaps]]}]
foreach gap [list $south_west_gap $south_east_gap $north_east_gap $north_west_rest] {
    if {[llength $gap] && $gap ni $taken} {
        if {$gap_density > 0} {
            puts $file [format "%.2f %.2f %.2f %.2f %d" {*}$gap $gap_density]
        } else {
            create_blockage -soft -region $gap
        }
        lassign $gap x0 y0 x1 y1
        puts [format "floorplan: row gap from %.1f to %.1f um by %.1f to %.1f um, at most %d%% cells" $x0 $x1 $y0 $y1 $gap_density]
    }
}
close $file

set ::floorplan_core [list $core_x0 $core_y0 $core_x1 $core_y1]
