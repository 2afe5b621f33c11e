# Core outline from the measured cell area

source $::env(FLOW_SCRIPTS)/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Utilization counts the flops at the size of their scan twins, since they
# are swapped right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set rows [expr {round($::env(CORE_HEIGHT) / $row_height)}]
set height [expr {$rows * $row_height}]
set free_area [expr {$cell_area * 100.0 / $::env(TARGET_UTILIZATION)}]
set sites [expr {int(ceil(($free_area + $macro_area) / $height / $site_width))}]

# Once frozen, the outline stays where it is, whatever a late RTL change
# does to the cell area
if {[info exists ::env(CORE_WIDTH)]} {
  set sites [expr {int(round($::env(CORE_WIDTH) / $site_width))}]
}
set width [expr {$sites * $site_width}]

# The die is the core: the partition has no ring, and its pins sit on the
# core edge.
set ::env(CORE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(DIE_AREA) $::env(CORE_AREA)
set utilization [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]
puts [format "Core %.3f x %.3f um, cells %.1f um2 with scan flops, macros %.1f um2, utilization %.2f%%" \
  $width $height $cell_area $macro_area $utilization]
