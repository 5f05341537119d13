# Power grid: M1/M2 followpins, M5/M6 straps, M7 to M9 mesh with the supply pins, SRAM grids

source flow/setup.tcl
load_stage $build/2_3_macros.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps lie under the M9 ones and only join M6 to the mesh.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.872

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays apart by the deck's spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids from their M4 supply pins to the core straps on M5
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies

save_stage $build/2_4_pdn.odb
