# Core and die of the top, from the partitions' abstracts
source [file join [file dirname [info script]] common.tcl]

set db [ord::get_db]
set site [core_site]
set site_width [$site getWidth]
set row_height [$site getHeight]

set slice [$db findMaster csch_slice]
set grant [$db findMaster csch_grant]
set channel [dbu $::env(TOP_CHANNEL_WIDTH)]
set halo_x [dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [dbu $::env(MACRO_ROWS_HALO_Y)]

# Partition row
set row_width [expr {4 * [$slice getWidth] + [$grant getWidth] + 4 * $channel}]
set partition_height [expr {max([$slice getHeight], [$grant getHeight])}]

# Hub below the row, north strip above it
set hub [snap_up [dbu $::env(TOP_HUB_HEIGHT)] $row_height]
set north [dbu $::env(TOP_NORTH_HEIGHT)]
set height_sum [expr {$hub + $partition_height + $halo_y + $north}]
set core_height [snap_up $height_sum $row_height]

# End regions take up the rest of the width. Rows shorter than 14 um beside a
# macro get no taps, so an end region never drops below that.
set aspect $::env(TOP_ASPECT_RATIO)
set end_from_aspect [expr {round(($aspect * $core_height - $row_width) / 2.0)}]
set end_minimum [expr {[dbu 14] + $halo_x}]
set end [snap_up [expr {max($end_from_aspect, $end_minimum)}] $site_width]
set core_width [snap_up [expr {$row_width + 2 * $end}] $site_width]

set margin [snap_up [dbu $::env(TOP_CORE_MARGIN)] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(CORE_AREA) [lmap value [list $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]] {microns $value}]
set ::env(DIE_AREA) [lmap value [list 0 0 $die_width $die_height] {microns $value}]

# Derivation, for the log and the reports
set lines {}
lappend lines "Outline of csch_top"
lappend lines [format "  csch_slice %.3f x %.3f um, csch_grant %.3f x %.3f um" \
  [microns [$slice getWidth]] [microns [$slice getHeight]] \
  [microns [$grant getWidth]] [microns [$grant getHeight]]]
lappend lines [format "  partition row 4 x %.3f + %.3f + 4 x %.3f = %.3f um" \
  [microns [$slice getWidth]] [microns [$grant getWidth]] \
  [microns $channel] [microns $row_width]]
lappend lines [format "  core height %.3f (hub) + %.3f (row) + %.3f (halo) + %.3f (north) = %.3f,\
  in whole rows %.3f um" [microns $hub] [microns $partition_height] [microns $halo_y] \
  [microns $north] [microns $height_sum] [microns $core_height]]
lappend lines [format "  end regions (%.2f x %.3f - %.3f) / 2 = %.3f, at least %.3f, on the site grid %.3f um" \
  $aspect [microns $core_height] [microns $row_width] [microns $end_from_aspect] \
  [microns $end_minimum] [microns $end]]
lappend lines [format "  core %.3f x %.3f um, aspect %.3f; die %.3f x %.3f um" \
  [microns $core_width] [microns $core_height] \
  [expr {double($core_width) / $core_height}] [microns $die_width] [microns $die_height]]

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
