# supplies: the cells' rails and wells, the SRAMs' vccd1 and vssd1
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: met1 rails, met4 straps between the macros, met5 straps over the whole die, fed at met5 pins
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# each SRAM's met4 ring joined from the met5 straps above it
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -grid_over_boundary -halo $macro_halo
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
