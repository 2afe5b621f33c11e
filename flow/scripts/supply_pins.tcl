# Supply pins on M6 only

# The grid also leaves pin squares where M1 and M2 rails and the SRAM
# straps on M5 meet the die edge. The top joins the partition on M6 alone,
# so each pin is rebuilt from its M6 shapes.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      odb::dbBox_create $bpin {*}$strap
    }
    $bpin setPlacementStatus FIRM
  }
}
