# Global routing layers, with the pass-through bus held to M7
source [file join [file dirname [info script]] common.tcl]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The partitions block M1 to M6, so over them the bus can only use M7.
# Closing M2 to M6 in the channels of the bus column as well leaves it M7
# all the way between its two register strips. The closed area reaches 1 um
# into the partitions on both sides, because a routing cell that the channel
# only partly covers keeps its tracks.
set partitions [partition_row]
if {[lsearch -exact [lmap inst $partitions {$inst isPlaced}] 0] < 0} {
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
}
