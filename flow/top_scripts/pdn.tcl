# Top grid: the partitions' own grid in the top's rows, M7 to M9 above all
source [file join [file dirname [info script]] common.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's rows, as in the partitions
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35

# M7 straps land the via stacks on every M6 strap and partition pin they
# cross. They stay narrow and evenly spaced, because the bus takes the M7
# tracks between them over the partitions.
set m7_pitch $::env(TOP_M7_STRAP_PITCH)
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing [expr {$m7_pitch / 2 - 0.288}] \
  -pitch $m7_pitch -offset [expr {$m7_pitch / 4}] -starts_with POWER

# M8 across, M9 up the bump columns: two M9 straps of a rail under each of
# its bumps, a quarter of the pad from its centre
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20 -offset 5 -starts_with POWER
set core [[ord::get_db_block] getCoreArea]
set bump_pitch $::env(TOP_BUMP_PITCH)
set quarter [expr {$::env(TOP_BUMP_SIZE) / 4.0}]
foreach net {VDD VSS} {
  set first [tcl::mathfunc::min {*}[lmap bump [supply_bumps] {
    expr {[lindex $bump 0] eq $net ? [lindex $bump 1] : [continue]}
  }]]
  set column [expr {[microns $first] - [microns [$core xMin]]}]
  foreach side {-1 1} {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $bump_pitch -nets $net \
      -offset [expr {$column + $side * $quarter}]
  }
}

# The deck's via spacing is wider than the LEF's from V5 up, so the cut
# pitches are set by hand. V5 and V6 are bars 0.288 um long, which leave
# 52 nm at a pitch of 0.34 um along their length.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.08 0.34}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins meet the top's M7 straps
define_pdn_grid -name partitions -macro -cells {csch_slice csch_grant} -voltage_domains CORE -grid_over_boundary \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
