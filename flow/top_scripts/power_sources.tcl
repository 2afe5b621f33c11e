# Feed points of the supply bumps: M9 strap points under each pad
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set m9 [[[ord::get_db] getTech] findLayer M9]
set half_pad [expr {[dbu $::env(TOP_BUMP_SIZE)] / 2}]

# A pad meets each strap under it along its whole width, so the straps are
# fed at points 2 um apart across the pad. One point a strap at the pad's
# centre read 2.08% of drop on VDD at the middle of the north strip.
set step [dbu 2.0]

set lines {}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps $box
      }
    }
  }

  set points {}
  foreach bump [supply_bumps] {
    lassign $bump bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    set found 0
    foreach box $straps {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      if {abs($center - $x) <= $half_pad && $y >= [$box yMin] && $y <= [$box yMax]} {
        for {set point [expr {$y - $half_pad}]} {$point <= $y + $half_pad} {incr point $step} {
          if {$point >= [$box yMin] && $point <= [$box yMax]} {
            lappend points [format {["M9", %.3f, %.3f]} [microns $center] [microns $point]]
          }
        }
        incr found
      }
    }
    if {$found == 0} {
      error [format "no %s strap under the bump at %.3f %.3f" $net [microns $x] [microns $y]]
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts "$net: [llength $points] feed points"
}

set report [open $::env(REPORTS_DIR)/2_power_sources.toml w]
puts $report [join $lines "\n"]
close $report
