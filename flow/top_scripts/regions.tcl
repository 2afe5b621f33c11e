# Fences of the top's input stages and bus registers
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [core_site]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo_x [dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [dbu $::env(MACRO_ROWS_HALO_Y)]
lassign [partition_row_box] row_left row_bottom row_right row_top

# Region edges stay on the row and site grid, inside the rows that the
# taps leave beside the partitions.
proc on_grid {value origin grid direction} {
  set steps [expr {double($value - $origin) / $grid}]
  set steps [expr {$direction eq "up" ? int(ceil($steps)) : int(floor($steps))}]
  return [expr {$origin + $steps * $grid}]
}
set west_edge [on_grid [expr {$row_left - $halo_x}] [$core xMin] $site_width down]
set east_edge [on_grid [expr {$row_right + $halo_x}] [$core xMin] $site_width up]
set north_edge [on_grid [expr {$row_top + $halo_y}] [$core yMin] $row_height up]
set band_top [on_grid [expr {[$core yMin] + [dbu $::env(TOP_BUS_BAND_HEIGHT)]}] \
  [$core yMin] $row_height up]
lassign [bus_column] bus_left bus_right
set bus_left [on_grid $bus_left [$core xMin] $site_width down]
set bus_right [on_grid $bus_right [$core xMin] $site_width up]

# Enqueue reports enter at the west end, occupancy reports at the east end,
# the bus's first stage sits along the north edge and its second stage
# along the south edge under the bus column.
set fences [list \
  u_enq_in     [list [$core xMin] $row_bottom $west_edge $row_top] \
  u_occ_in     [list $east_edge $row_bottom [$core xMax] $row_top] \
  u_thru_north [list [$core xMin] $north_edge [$core xMax] [$core yMax]] \
  u_thru_south [list $bus_left [$core yMin] $bus_right $band_top]]

foreach {name box} $fences {
  set members [instances_under $name]
  if {[llength $members] == 0} {
    error "no instances under $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Fence %-12s %5d cells in %.3f %.3f %.3f %.3f" $name [llength $members] \
    {*}[lmap value $box {microns $value}]]
}
