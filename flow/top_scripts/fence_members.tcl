# Cells that the flow adds find their fence. Port and repair buffers belong
# to no group, and the placer leaves some of them over the partitions or
# between a partition and the north strip. Legalization would then carry
# them to any free row, up to 165 um from the flops they serve.
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [partition_row_box] row_left row_bottom row_right row_top

# Placeable areas: every fence, and the hub for cells of no fence
set areas {}
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  foreach box [$region getBoundaries] {
    lappend areas [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set hub [list NULL [$core xMin] [$core yMin] [$core xMax] $row_bottom]
lappend areas $hub

proc inside {x y area} {
  lassign $area group left bottom right top
  expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}
}

proc distance {x y area} {
  lassign $area group left bottom right top
  set dx [expr {max($left - $x, 0, $x - $right + 1)}]
  set dy [expr {max($bottom - $y, 0, $y - $top + 1)}]
  expr {$dx + $dy}
}

set joined 0
set brought 0
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y

  # In a fence: it joins.
  set home ""
  foreach area [lrange $areas 0 end-1] {
    if {[inside $x $y $area]} {
      set home $area
    }
  }
  if {$home ne ""} {
    [lindex $home 0] addInst $inst
    incr joined
    continue
  }

  # All of its cells in one fence: it goes beside the first of them.
  set groups {}
  set partner ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend groups [[$other getInst] getGroup]
        if {$partner eq ""} {
          set partner [$other getInst]
        }
      }
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
    [lindex $groups 0] addInst $inst
    $inst setLocation {*}[$partner getLocation]
    incr brought
    continue
  }

  # Off every placeable area: it moves into the nearest one.
  if {![inside $x $y $hub]} {
    set nearest [lindex [lsort -real -index 0 [lmap area $areas {list [distance $x $y $area] $area}]] 0 1]
    lassign $nearest group left bottom right top
    $inst setLocation [expr {min(max($x, $left), $right - 1)}] [expr {min(max($y, $bottom), $top - 1)}]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr moved
  }
}
puts "Fence members: $joined joined the fence they lie in, $brought went to the fence of\
  their cells, $moved moved into the nearest placeable area"
