# Placement report of the top: outline, regions, cells, timing by corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] common.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [partition_row_box] row_left row_bottom row_right row_top

proc area {dx dy} { expr {[microns $dx] * [microns $dy]} }

set out [open $::env(REPORT_FILE).tmp w]
puts $out "Placement of csch_top"
puts $out ""
puts $out [format "die_um              %.3f x %.3f" [microns [$die dx]] [microns [$die dy]]]
puts $out [format "core_um             %.3f x %.3f" [microns [$core dx]] [microns [$core dy]]]
puts $out [format "aspect              %.3f" [expr {double([$core dx]) / [$core dy]}]]
foreach inst [partition_row] {
  set box [$inst getBBox]
  puts $out [format "%-19s %s at %.3f %.3f, %.3f x %.3f" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box dx]] [microns [$box dy]]]
}

# Utilization of the top's own regions: cell area over row area, taps included
set regions [list \
  hub   [list [$core xMin] [$core yMin] [$core xMax] $row_bottom] \
  north [list [$core xMin] $row_top [$core xMax] [$core yMax]] \
  west  [list [$core xMin] $row_bottom $row_left $row_top] \
  east  [list $row_right $row_bottom [$core xMax] $row_top]]
puts $out ""
puts $out "region  rows_um2  cells_um2  utilization_pct"
foreach {name box} $regions {
  lassign $box left bottom right top
  set row_area 0.0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    set dx [expr {min([$bbox xMax], $right) - max([$bbox xMin], $left)}]
    set dy [expr {min([$bbox yMax], $top) - max([$bbox yMin], $bottom)}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area + [area $dx $dy]}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set cell_area [expr {$cell_area + [area [$master getWidth] [$master getHeight]]}]
    }
  }
  puts $out [format "%-7s %8.1f  %9.1f  %15.2f" $name $row_area $cell_area \
    [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
}

# Cells of the top itself; the partitions are counted apart
set counts [dict create cells 0 cell_area_um2 0.0 flops 0 scan_flops 0 clock_gates 0 \
  buffers 0 slvt 0 taps 0 partitions 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts partitions
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    dict set counts cell_area_um2 [expr {[dict get $counts cell_area_um2] \
      + [area [$master getWidth] [$master getHeight]]}]
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan_flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    if {[string match *_SL $name]} { dict incr counts slvt }
  }
}
puts $out ""
dict for {key value} $counts {
  puts $out [format "%-19s %s" $key [expr {[string is integer $value] ? $value : [format %.1f $value]}]]
}
puts $out [format "%-19s %.2f" slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# Timing with placement wires and the partitions' models, by corner
puts $out ""
foreach scene [sta::scenes] {
  foreach {check min_max} {setup max hold min} {
    puts $out [format "%-19s %.1f" [$scene name]_${check}_wns_ps \
      [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]]
    puts $out [format "%-19s %.1f" [$scene name]_${check}_tns_ps \
      [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]]
  }
}
close $out

set paths $::env(REPORT_FILE).paths
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $paths
report_checks -path_delay min -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
file rename -force $::env(REPORT_FILE).tmp $::env(REPORT_FILE)
