# Power grid: rails on M1 and M2, straps on M5 to M9, supply pins on M9

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch_m6 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $strap_pitch_m7 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $strap_pitch_top -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $strap_pitch_top -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM supply pins run along M4
# The grid's halo is half the row halo, so that the last rail beside a macro still meets an M5 strap.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [lrepeat 2 [expr {$macro_halo_x / 2}] [expr {$macro_halo_y / 2}]]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
