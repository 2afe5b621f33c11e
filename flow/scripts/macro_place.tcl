# Macro columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x [expr {round($::env(MACRO_HALO) * $dbu)}]

# The SRAM pins sit on M4 at 0.048 um steps, so macro origins stay on that
# grid to keep every pin on a track.
set step [expr {round(0.048 * $dbu)}]

foreach {side master_name orient} $::env(MACRO_COLUMNS) {
  # banks by the index in their instance names
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp -- $::env(MACRO_INDEX) [$inst getName] -> index]} {
      error "no bank index in [$inst getName]"
    }
    dict set banks $index $inst
  }
  set count [dict size $banks]
  set indices [lsort -integer [dict keys $banks]]
  if {$count < 2 || [lindex $indices 0] != 0 || [lindex $indices end] != $count - 1} {
    error "$master_name banks are [dict keys $banks], not 0 to [expr {$count - 1}]"
  }

  set master [[dict get $banks 0] getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$side eq "west"} {
    set x [$core xMin]
    set blockage_x [list [$core xMin] [expr {[$core xMin] + $width + $halo_x}]]
  } else {
    set x [expr {[$core xMax] - $width}]
    set blockage_x [list [expr {$x - $halo_x}] [$core xMax]]
  }

  # bank 0 on the south edge, the last on the north edge, equal gaps between
  set top [expr {[$core yMax] - $height}]
  set pitch [expr {double($top - [$core yMin]) / ($count - 1)}]
  set previous_top ""
  foreach index $indices {
    set inst [dict get $banks $index]
    set y [expr {[$core yMin] + $step * int(($index * $pitch) / $step)}]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setPlacementStatus FIRM

    # Gaps between stacked macros are too narrow for cells and taps.
    if {$previous_top ne ""} {
      odb::dbBlockage_create $block [lindex $blockage_x 0] $previous_top [lindex $blockage_x 1] $y
    }
    set previous_top [expr {$y + $height}]
    puts [format "%s bank %d: %s at %.3f %.3f %s" $master_name $index [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
  }
}
