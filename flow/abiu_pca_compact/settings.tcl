# settings of the compact derivative over the base's: the outline, the band stack and the regions are derived by
# flow/abiu_pca_compact/floorplan.tcl from these figures and the netlist; every other stage is the base's

# outline: the largest core, with the base's margins, rows and sites, whose die is at most 80% of the base's frozen die
# and 1.5:1 within 1% with the long side west to east (the derivative's limits)
set compact_die_area 4232800.0
set compact_aspect {1.485 1.515}

# the corridor takes the raw pins of one edge on met3 tracks, with this much room at each end; its wires run on met1
# and met3, of which they may use this share
set corridor_pin_margin 7.5
set corridor_layers {met1 met3}

# the raw pins take the tracks of met3 and met1 in turn: on met3 alone the corridor is 190 um, the loop band 598 um and
# the channels over and under each table 99 and 101 um, where every pin of the table's and the phase store's ports
# and every wire past the table must pass; global routing overflowed by 8,523 tracks on the best such floorplan and
# detailed routing stalled at 7,749 violations, where the base, with channels of 134 and 136 um, starts at 1,635
set corridor_pin_layers {met3 met1}

# the corridor's wires at most this share of its usable tracks (the router's reserve and met1's rails taken off), so
# that the other nets over the north row have room: with its 103 um that the pins alone need, the first floorplan with
# pins on both layers overflowed there by 24,000 tracks, about a fifth over the capacity over each north-row macro,
# and at 62% (125 um) by about 10,000 along the whole corridor
set corridor_track_use 0.50

# cells after repair against those synthesized, by region, measured on the base's layout (run record r48): the
# synthesized members of each region grew by 17 to 27% to its routed cells, taps left out; taps take this share of
# every free square micron
set repair_growth 1.27
set tap_share 0.0166

# each region's cells after repair at most this share of its free area, which is the placement density
set place_density 0.50

# placed setup repair aims 0.7 ns over: the tree clocks the statistics' accumulators 0.4 to 0.7 ns before the
# solver's record registers that feed them, which read +0.358 ns at ss on the extraction with no placed margin
set setup_margin 0.70

# the register gap's mouth, where the register file's reads of every unit converge, held to this cell density over
# this depth on either side of the gap's lower edge (derived in the floorplan, entry 16 of the design review)
set register_mouth_depth 100.0
set register_mouth_density 30

# the clock gates that an input port enables, each placed in a box of this size at its pin
set port_gate_box 20.0
set port_gates {u_pass.u_first_gate.u_cell raw_in_valid u_fifo.u_head_gate.u_cell res_ready}

# the density limits are written by the floorplan, from its edges
set density_limits {}
if {[file exists $build/floorplan/density_limits.txt]} {
    set file [open $build/floorplan/density_limits.txt]
    set density_limits [string trim [read $file]]
    close $file
}

# each phase store's registers and gates join its loop's region, beside which the store stands: left to no unit, the
# first placement put phase store 3's registers in the tie channel north of the macro and phase store 0's in the south
# margin, away from their port-0 pins, and their paths into the SRAMs read -2.90 and -1.48 ns at placement
# the strobes that the solver registers once for each tile join the tile's loop nearer the hop logic
foreach {unit patterns} [list loop0 {u_phase_store0.*} loop1 {u_phase_store1.* {tile_*\[0\]*}} \
    loop2 {u_phase_store2.* {tile_*\[1\]*}} loop3 {*u_phase_store3.*}] {
    dict set unit_registers $unit [list {*}[dict get $unit_registers $unit] {*}$patterns]
}

# the row gaps that no region takes, at this cell density in global placement. Given the south row's gaps, loop 0
# and loop 2 were split between a strip west of their table and a gap east of it, and their paths into the phase
# stores read -8.2 ns at placement
set gap_density 10

# each table between its two loops, the even one west of it, the odd one east of it, as in the base
set tile_style wrapped
set table_access 30.0
# the statistics are a region of their own in the north row's west gap, east of the register file, with the
# histogram pushed east against phase store 3. With the hop logic in its band and the row's east gap, the nets between the
# two parts passed a 100 um mouth at table 1's north-west corner, or the tie channel over the histogram to the
# register file, and global routing overflowed there by 1,700 tracks with the gates below in their units. The
# statistics' read multiplexer stays with them, so that their 32-bit read data, not each counter, leaves the gap:
# with that multiplexer in the hop logic's band, and the gates below in no unit, the gap's mouth overflowed by about
# 18,500 tracks. Floorplan Y (run record r48), with the whole hop logic in that gap, overflowed by 22,481
set histogram_place east
set row_gaps {stats {north_west}}
dict set unit_registers hop [lsearch -all -inline -not [dict get $unit_registers hop] u_stats.*]
dict set unit_registers stats {u_stats.*}
set reading_units {stats}
set tile_units {tile0 {loop0 loop1} centre {hop stats} tile1 {loop2 loop3}}

# the gates into each memory's port 0 join the unit that uses the port. Counted for no unit, the phase stores'
# write-data multiplexers could land far from both ends (phase store 2's once in the tie channel over the north row),
# and global routing overflowed by 8,975 tracks; by 1,701 with them in their units
set memory_ports {
    *u_phase_store0.* 0 loop0
    *u_phase_store1.* 0 loop1
    *u_phase_store2.* 0 loop2
    *u_phase_store3.* 0 loop3
    *u_histogram.* 0 stats
    *u_freq_table.* 0 hop
}

# the channels over and under each table are kept clear of cells, as in the base: with loop 0 in the channel under
# its table (42% of its free area), global routing of the first placed layout overflowed by 21,252 tracks, most in
# that channel between the table's and phase store 0's port-0 pins
set channel_density 0
# the tables one SRAM grid step low: the channels over them, with the north row's port-0 pins and the wires from the
# hop logic to tile 1's east side, overflowed where those under them did not (291 tracks with the tables centred)
set table_shift -6.9
# each channel's mouths, 50 um into the loops' strips, at 20% cells: the wires into a channel turn there, and with
# the loops packed up to the tables' corners global routing overflowed by 1,354 tracks, most at those corners
set channel_mouth {50.0 20}

# rows of cells under the south row and over the north row, beside the macros' halo, for the tie cells of their unused
# port-1 pins (about four inputs a macro face each margin); the base's 30 um margins would leave the loop band 563 um
# tall and the channels over and under each table 79 and 87 um, where the first floorplans overflowed at global route
set tie_rows 2

# global routing of the kept floorplan ends with overflow (132 tracks, none over 2 on one gcell edge), which detailed
# routing cleared (12,267 violations in its first pass, 194 in its sixth, then none), so the route stage goes on past it
set route_congestion_allowed 1

# hold repair aims 90 ps over, not the base's 50: repaired to +57 ps on its own parasitics, the first pass-through
# stage's input ports read -7 ps at ff on the extraction after the slew step
set hold_margin 0.09

# routed repair aims at the derivative's own setup goal of +0.5 ns at ss
set eco_setup_margin 0.60
set eco_max_skew 0.10
# the test_mode nets too: the first sign-off found a reset-bypass select at 1.28 ns of slew at ss over the tie channel
set eco_test_mode_nets 1
# the routed repair leaves the input ports' delay cells alone: one drove 0.764 ns at ss in sign-off against 0.75 ns,
# so a last step buffers each net over 0.70 ns on the sign-off's extraction whose driver is a delay cell or of drive
# strength 0, 1 or 2 (an o21ai_0 was left at 0.949 ns when strength 0 was not counted)
set eco_slew_limit 0.70
set eco_slew_buffer sky130_fd_sc_hd__buf_4
set eco_slew_weak {__(dlygate|dlymetal|clkdlybuf).*|_[012]$}
