set block [ord::get_db_block]

# frozen outline; the utilization that it gives is reported, and the bands below must still fit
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
set site_width 0.46
set row_height 2.72
set core_width $frozen_core_width
set core_height $frozen_core_height
set margin_x [expr {($frozen_die_width - $core_width) / 2}]
set margin_y [expr {($frozen_die_height - $core_height) / 2}]
set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2 in [llength [macros]] instances"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $frozen_die_width] x [format %.2f $frozen_die_height] um, utilization [format %.1f [expr {100 * $core_utilization}]]%"
set free_area [expr {$core_width * $core_height - $macro_area}]
if {$cell_area > $place_density * $free_area} {
    fail "the cells take [format %.1f [expr {100 * $cell_area / $free_area}]]% of the core beside the macros, above the placement density of [format %.0f [expr {100 * $place_density}]]%"
}

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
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

# macros by instance name
proc require_macro {pattern} {
    set inst [find_macro $pattern]
    if {$inst eq ""} {
        fail "no macro instance matches $pattern"
    }
    return $inst
}
proc width_of {inst} { return [microns [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [microns [[$inst getMaster] getHeight]] }

# a top edge sram_grid_offset above a multiple of sram_grid, rounded up or down
proc snap_top {top direction} {
    global sram_grid sram_grid_offset
    set steps [expr {($top - $sram_grid_offset) / $sram_grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$steps * $sram_grid + $sram_grid_offset}]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# south macro row, flipped so that port 0 faces the loop band
set phase_store0 [require_macro *u_phase_store0.*]
set freq_table [require_macro *u_freq_table.*]
set phase_store2 [require_macro *u_phase_store2.*]
set south_height [height_of $freq_table]
set south_top [snap_top [expr {$core_y0 + $south_gap + $south_height}] up]
set south_y [expr {$south_top - $south_height}]
set freq_x [expr {$core_x0 + round(($core_width - [width_of $freq_table]) / 2 / $site_width) * $site_width}]
put_macro $phase_store0 $core_x0 $south_y MX
put_macro $freq_table $freq_x $south_y MX
put_macro $phase_store2 [expr {$core_x1 - [width_of $phase_store2]}] $south_y MX

# pass-through corridor and tie channel along the north edge, sized by the corridor's tracks
set layer_pitch [microns [[[ord::get_db_tech] findLayer $corridor_layer] getPitch]]
set corridor [expr {$corridor_wires * $layer_pitch / $corridor_track_use}]
set corridor_y0 [expr {$core_y1 - $corridor}]
puts "floorplan: corridor [format %.1f $corridor] um for $corridor_wires wires on $corridor_layer"

# north macro row, port 0 facing the loop band
set phase_store1 [require_macro *u_phase_store1.*]
set histogram [require_macro *u_histogram.*]
set phase_store3 [find_macro *u_phase_store3.*]
set north_top [snap_top [expr {$corridor_y0 - $tie_channel}] down]
set histogram_x [expr {$core_x0 + round(($core_width - [width_of $histogram]) / 2 / $site_width) * $site_width}]
put_macro $phase_store1 $core_x0 [expr {$north_top - [height_of $phase_store1]}] R0
put_macro $histogram $histogram_x [expr {$north_top - [height_of $histogram]}] R0
set north_y $north_top
foreach inst [list $phase_store1 $histogram] {
    set north_y [expr {min($north_y, $north_top - [height_of $inst])}]
}
if {$phase_store3 ne ""} {
    put_macro $phase_store3 [expr {$core_x1 - [width_of $phase_store3]}] [expr {$north_top - [height_of $phase_store3]}] R0
    set north_y [expr {min($north_y, $north_top - [height_of $phase_store3])}]
}

# loop band: the two table tiles, the hop logic between them and the FIFO at the east end
set band_y0 $south_top
set band_y1 $north_y
set band [expr {$band_y1 - $band_y0}]
set table0 [require_macro *u_table0.*]
set table1 [find_macro *u_table1.*]
set table_height [height_of $table0]
set table_width [width_of $table0]
set band_needed [expr {$table_height + 2 * max($loop_strip_min, $sram_spacing)}]
puts "floorplan: loop band [format %.1f $band] um, at least [format %.1f $band_needed] um needed"
if {$band < $band_needed} {
    fail "the bands do not fit: the loop band is [format %.1f $band] um of a core [format %.1f $core_height] um tall, and needs [format %.1f $band_needed] um"
}
set table_top [snap_top [expr {($band_y0 + $band_y1 + $table_height) / 2}] down]
set table_y [expr {$table_top - $table_height}]
set tiles_width [expr {$core_width - round($fifo_width / $site_width) * $site_width}]
set tile_width [expr {round($tile_share * $tiles_width / $site_width) * $site_width}]
set table0_x [expr {$core_x0 + round(($tile_width - $table_width) / 2 / $site_width) * $site_width}]
put_macro $table0 $table0_x $table_y R0
set tile1_x0 [expr {$core_x0 + $tiles_width - $tile_width}]
set table1_x [expr {$tile1_x0 + round(($tile_width - $table_width) / 2 / $site_width) * $site_width}]
if {$table1 ne ""} {
    put_macro $table1 $table1_x $table_y R0
}

# every SRAM apart from the others by sram_spacing
foreach a [macros] {
    foreach b [macros] {
        if {$a eq $b} continue
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        set gap_x [expr {max([microns [$box_b xMin]] - [microns [$box_a xMax]], [microns [$box_a xMin]] - [microns [$box_b xMax]])}]
        set gap_y [expr {max([microns [$box_b yMin]] - [microns [$box_a yMax]], [microns [$box_a yMin]] - [microns [$box_b yMax]])}]
        if {max($gap_x, $gap_y) < $sram_spacing - 1e-6} {
            fail "[$a getName] and [$b getName] are [format %.1f [expr {max($gap_x, $gap_y)}]] um apart"
        }
    }
}

# rows and taps, no rows within the halo of a macro
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

set_routing_layers -signal $signal_layers -clock $clock_layers

# pins by edge, evenly spread and in bus order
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
    puts "floorplan: $count pins on the $edge edge from [format %.1f $from] to [format %.1f $to] um"
}

set pin_margin 20.0
place_pin_row {s_axis_tvalid s_axis_tready s_axis_tdata[*] hop_valid hop_state[*]} west \
    [expr {$band_y0 + $pin_margin}] [expr {$band_y1 - $pin_margin}] $pin_hor_layer
place_pin_row {raw_in_valid raw_in_data[*]} west \
    [expr {$north_top + $pin_margin}] [expr {$core_y1 - $pin_margin}] $pin_hor_layer
place_pin_row {res_valid res_ready res_data[*]} east \
    [expr {$band_y0 + $pin_margin}] [expr {$band_y1 - $pin_margin}] $pin_hor_layer
place_pin_row {raw_out_valid raw_out_data[*]} east \
    [expr {$north_top + $pin_margin}] [expr {$core_y1 - $pin_margin}] $pin_hor_layer

# register port over the gap west of the histogram
set register_gap_x0 [expr {[microns [[$phase_store1 getBBox] xMax]] + $macro_halo}]
set register_gap_x1 [expr {[microns [[$histogram getBBox] xMin]] - $macro_halo}]
place_pin_row {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]} north \
    [expr {$register_gap_x0 + $pin_margin}] [expr {$register_gap_x1 - $pin_margin}] $pin_ver_layer

# clocks, resets and scan in the gap west of the frequency table
set south_gap_x0 [expr {[microns [[$phase_store0 getBBox] xMax]] + $macro_halo}]
set south_gap_x1 [expr {[microns [[$freq_table getBBox] xMin]] - $macro_halo}]
place_pin_row {clk_core clk_reg rst_core_n rst_reg_n test_mode scan_en scan_in[*] scan_out[*]} south \
    [expr {$south_gap_x0 + $pin_margin}] [expr {$south_gap_x1 - $pin_margin}] $pin_ver_layer

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port [$bterm getName] has no pin"
    }
}

# regions: each unit's registers and the gates that feed its registers alone
# a region is taken from the free room of the cells outside it, so a unit whose gates were left out would have them pushed into the macro channels
source flow/lib/units.tcl
set unit_cells [unit_members $unit_registers $table_ports $shared_unit $gathering_units $apart_units]
set region_file [open $build/floorplan/regions.txt w]
proc add_region {name boxes} {
    global unit_cells region_file
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        puts $region_file "$name $x0 $y0 $x1 $y1"
    }
    set group [odb::dbGroup_create $region $name]
    set registers 0
    set gates 0
    foreach inst [dict get $unit_cells $name] {
        $group addInst $inst
        if {[is_register $inst]} { incr registers } else { incr gates }
    }
    puts "floorplan: region $name holds $registers registers and $gates gates"
}

# tile 0: loop 0 south and west of its table (port 0), loop 1 north and east (port 1) with the south-east corner
set t0_x0 [microns [[$table0 getBBox] xMin]]
set t0_x1 [microns [[$table0 getBBox] xMax]]
set t_y0 $table_y
set t_y1 $table_top
set tile0_x1 [expr {$core_x0 + $tile_width}]
set corner $odd_loop_corner
add_region loop0 [list \
    [list $core_x0 $band_y0 [expr {$t0_x1 - $corner}] $t_y0] \
    [list $core_x0 $t_y0 $t0_x0 $band_y1]]
add_region loop1 [list \
    [list $t0_x0 $t_y1 $tile0_x1 $band_y1] \
    [list $t0_x1 $band_y0 $tile0_x1 $t_y1] \
    [list [expr {$t0_x1 - $corner}] $band_y0 $t0_x1 $t_y0]]

# tile 1 alike, with loops 2 and 3
if {$table1 ne ""} {
    set t1_x0 [microns [[$table1 getBBox] xMin]]
    set t1_x1 [microns [[$table1 getBBox] xMax]]
    set tile1_x1 [expr {$tile1_x0 + $tile_width}]
    add_region loop2 [list \
        [list $tile1_x0 $band_y0 [expr {$t1_x1 - $corner}] $t_y0] \
        [list $tile1_x0 $t_y0 $t1_x0 $band_y1]]
    add_region loop3 [list \
        [list $t1_x0 $t_y1 $tile1_x1 $band_y1] \
        [list $t1_x1 $band_y0 $tile1_x1 $t_y1] \
        [list [expr {$t1_x1 - $corner}] $band_y0 $t1_x1 $t_y0]]
}

# hop logic in the centre, FIFO at the east end beside the result pins
add_region hop [list [list $tile0_x1 $band_y0 $tile1_x0 $band_y1]]
add_region fifo [list [list [expr {$core_x1 - $fifo_width}] $band_y0 $core_x1 $band_y1]]

# pass-through stages at either end of the corridor
add_region pass1 [list [list $core_x0 $corridor_y0 [expr {$core_x0 + $pass_stage_width}] $core_y1]]
add_region pass2 [list [list [expr {$core_x1 - $pass_stage_width}] $corridor_y0 $core_x1 $core_y1]]

# register port and register file under their pins
add_region registers [list [list $register_gap_x0 $north_y $register_gap_x1 $core_y1]]

# the corridor between the stages takes only the buffers of its long wires
create_blockage -soft -region [list [expr {$core_x0 + $pass_stage_width}] $corridor_y0 \
    [expr {$core_x1 - $pass_stage_width}] $core_y1]

# channels between a table and the macro row above or below it: both macros have pins along the channel, so it is
# kept clear of cells during global placement and left to the wires into those pins
set channel_count 0
foreach lower [macros] {
    foreach upper [macros] {
        set low [$lower getBBox]
        set high [$upper getBBox]
        set x0 [expr {max([microns [$low xMin]], [microns [$high xMin]])}]
        set x1 [expr {min([microns [$low xMax]], [microns [$high xMax]])}]
        set y0 [expr {[microns [$low yMax]] + $macro_halo}]
        set y1 [expr {[microns [$high yMin]] - $macro_halo}]
        if {$x1 - $x0 < $sram_spacing || $y1 <= $y0 || $y1 - $y0 > $channel_height} continue
        create_blockage -soft -region [list $x0 $y0 $x1 $y1]
        puts "floorplan: channel between [$lower getName] and [$upper getName], [format %.0f [expr {$x1 - $x0}]] x [format %.0f [expr {$y1 - $y0}]] um, kept clear"
        incr channel_count
    }
}

close $region_file
set ::floorplan_core [list $core_x0 $core_y0 $core_x1 $core_y1]
