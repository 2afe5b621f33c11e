# Spare cells

source $::env(FLOW_SCRIPTS)/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set suffix _ASAP7_75t_$::env(PRIMARY_VT_TAG)
lassign [logic_column] left right

# Groups sit on a grid over the logic column, with one more beside the
# logic that the planned ECO changes. No flops: a spare flop under
# dont_touch stops the clock tree builder.
set spots {}
set pitch $::env(SPARE_PITCH)
set columns [expr {max(1, int(($right - $left) / $pitch))}]
set rows [expr {max(1, int(([$core dy] / double($dbu)) / $pitch))}]
set column_pitch [expr {($right - $left) / $columns}]
set row_pitch [expr {[$core dy] / double($dbu) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend spots [expr {$left + ($column + 0.5) * $column_pitch}] \
      [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $row_pitch}]
  }
}
set x_sum 0.0
set y_sum 0.0
set cone [eco_cone]
foreach inst $cone {
  lassign [$inst getLocation] x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
}
lappend spots [expr {$x_sum / [llength $cone] / $dbu}] [expr {$y_sum / [llength $cone] / $dbu}]

set group 0
set spares {}
foreach {x y} $spots {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1$suffix] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach name $::env(SPARE_CELLS) {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name$suffix] \
      spare_${group}_[string tolower $name]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $inst
  }

  # side by side from the grid point; detailed placement legalizes them
  set cursor [expr {round($x * $dbu)}]
  foreach inst $cells {
    $inst setLocation $cursor [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr cursor [[$inst getMaster] getWidth]
  }
  $low setDoNotTouch 1
  lappend spares {*}$cells
  incr group
}
global_connect

puts "Spare cells: [llength $spares] in $group groups, the last beside [llength $cone] ECO cells"
