# Supply nets

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, pins on M6
# The top lands its M7 vias on the M6 straps. M5 straps come two or more
# times as dense as the platform's, since the partition gets only 1% of the
# static drop and the rails between straps carry most of it.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(M5_STRAP_PITCH) -offset [expr {$::env(M5_STRAP_PITCH) / 2.0}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default V5 arrays set some cuts 26 nm apart, under the deck's 33 nm.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.078

# SRAM grid: M5 straps across each macro's M4 supply pins
# The halo above and below stays under half the gap between stacked macros;
# at 2 um the grid of the macro above took the vias of the top stripe below.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo "$::env(MACRO_HALO) 0.5"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch 0.078
