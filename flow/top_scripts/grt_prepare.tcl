# Global routing of the top, once the partitions are placed
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set partitions [partition_row]
lassign [partition_row_box] row_left row_bottom row_right row_top

# The partitions block M1 to M6, so over them the bus can only use M7.
# Closing M2 to M6 in the channels of the bus column as well leaves it M7
# all the way between its two register strips. The closed area reaches 1 um
# into the partitions on both sides, because a routing cell that the channel
# only partly covers keeps its tracks.
lassign [bus_column] column_left column_right
set overlap [dbu 1.0]
set previous ""
foreach inst $partitions {
  set box [$inst getBBox]
  if {$previous ne "" && [$previous xMax] > $column_left && [$box xMin] < $column_right} {
    set channel [lmap value [list [expr {[$previous xMax] - $overlap}] [$box yMin] \
      [expr {[$box xMin] + $overlap}] [$box yMax]] {microns $value}]
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $channel -layer $layer -adjustment 1.0
    }
  }
  set previous $box
}

# Nets that cross the partition row run about 175 um on M7 with no row for
# a buffer on the way. Packed on neighbouring tracks, most of their load is
# coupling, and sign-off read up to 325 ps of slew at their far ends against
# the cells' 320 ps. They keep a free track to each side on M7. The width
# can't grow instead, because M7 allows only 0.032 um and then 0.16 um.
if {[$block findNonDefaultRule crossing] eq "NULL"} {
  create_ndr -name crossing -spacing {M7 0.064}
}
set rule [$block findNonDefaultRule crossing]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set ys [lmap iterm [$net getITerms] {lindex [[$iterm getInst] getLocation] 1}]
  if {[llength $ys] > 1 && [tcl::mathfunc::min {*}$ys] < $row_bottom
      && [tcl::mathfunc::max {*}$ys] > $row_top} {
    $net setNonDefaultRule $rule
    incr crossing
  }
}
puts "Nets across the partition row, spaced on M7: $crossing"
