add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5, M6 straps for the band and channels, M7 to reach the slices, M8 and M9 for power.
# The slices' current enters through the M6-M7 vias, and M7 to M9 have 0.4 ohm a square: at a
# 10.8 um M7 pitch and 21.6 um M8 and M9 pitches the drop at the slices came to 4.0% of the supply
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays here break the cut spacing of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices, fed through M7 onto their M6 pins
define_pdn_grid -name slices -macro -cells dsv_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# metadata SRAMs, fed from their M4 pins
define_pdn_grid -name ways -macro -cells fakeram_256x64 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid ways -layers {M4 M5}
