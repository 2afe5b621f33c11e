# Shared queries of the top's floorplan

proc dbu {microns} {
  set block [ord::get_db_block]
  return [expr {round($microns * [$block getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  set block [ord::get_db_block]
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site != "NULL"} {
      return $site
    }
  }
  error "Site $::env(PLACE_SITE) not found."
}

# Partitions west to east: slice 0, slice 1, grant, slice 2, slice 3
proc partition_row {} {
  set slices {}
  set grants {}
  foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
      csch_slice { lappend slices [list [$inst getName] $inst] }
      csch_grant { lappend grants $inst }
    }
  }
  if {[llength $slices] != 4 || [llength $grants] != 1} {
    error "Expected four csch_slice and one csch_grant instances,\
      found [llength $slices] and [llength $grants]."
  }
  set slices [lmap pair [lsort -dictionary -index 0 $slices] {lindex $pair 1}]
  return [linsert $slices 2 [lindex $grants 0]]
}

# Bounding box of the placed partition row, in DBU
proc partition_row_box {} {
  set boxes [lmap inst [partition_row] {$inst getBBox}]
  set xs [concat [lmap box $boxes {$box xMin}] [lmap box $boxes {$box xMax}]]
  set ys [concat [lmap box $boxes {$box yMin}] [lmap box $boxes {$box yMax}]]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The pass-through bus column, centred on the core, in DBU
proc bus_column {} {
  set core [[ord::get_db_block] getCoreArea]
  set center [expr {([$core xMin] + [$core xMax]) / 2}]
  set half [expr {[dbu $::env(TOP_BUS_SPAN)] / 2}]
  return [list [expr {$center - $half}] [expr {$center + $half}]]
}

# Cells of one RTL instance of the top, by name. Synthesis flattens the
# netlist and joins the instance path with dots.
proc instances_under {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  return $found
}

# Supply bumps as {net x y} in DBU. Each rail sits on its own square grid of
# TOP_BUMP_PITCH, and the two grids are offset by half a pitch both ways,
# centred on the core.
proc supply_bumps {} {
  set core [[ord::get_db_block] getCoreArea]
  set step [expr {[dbu $::env(TOP_BUMP_PITCH)] / 2}]
  set pad [dbu $::env(TOP_BUMP_SIZE)]
  set columns [expr {([$core dx] - $pad) / $step + 1}]
  set rows [expr {([$core dy] - $pad) / $step + 1}]
  set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $step) / 2}]
  set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $step) / 2}]
  set bumps {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {$column % 2 == $row % 2} {
        set net [expr {$column % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net [expr {$x0 + $column * $step}] [expr {$y0 + $row * $step}]]
      }
    }
  }
  return $bumps
}
