# Partition row above the south hub, with wire-only channels between
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[core_site] getHeight]
set channel [dbu $::env(TOP_CHANNEL_WIDTH)]
set hub [snap_up [dbu $::env(TOP_HUB_HEIGHT)] $row_height]

set partitions [partition_row]
set row_width [expr {4 * $channel}]
foreach inst $partitions {
  incr row_width [[$inst getMaster] getWidth]
}

# Every partition has its ports on its south edge, so none is turned or mirrored
set x [expr {([$core xMin] + [$core xMax] - $row_width) / 2}]
set y [expr {[$core yMin] + $hub}]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation R0
  set x [expr {[[$inst getBBox] xMax] + $channel}]
}

# Channels carry wires only: cells there would sit in rows too short for taps
set previous ""
foreach inst $partitions {
  if {$previous != ""} {
    set left [$previous getBBox]
    set right [$inst getBBox]
    set lower [expr {max([$left yMin], [$right yMin])}]
    set upper [expr {min([$left yMax], [$right yMax])}]
    create_blockage -region [lmap value [list [$left xMax] $lower [$right xMin] $upper] {microns $value}]
  }
  set previous $inst
}

foreach inst $partitions {
  set box [$inst getBBox]
  puts [format "%-10s %-10s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
