# Pin plan: every port on the south edge, over the logic column

source $::env(FLOW_SCRIPTS)/common.tcl

set block [ord::get_db_block]
lassign [logic_column] left right

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

# Each group gets a stretch of the edge in proportion to its ports.
set groups {}
foreach patterns $::env(PIN_GROUPS) {
  set names {}
  foreach port $ports {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend names $port
        break
      }
    }
  }
  set ports [lmap port $ports {if {$port in $names} continue; set port}]
  lappend groups $names
}
if {[llength $ports]} {
  error "ports in no PIN_GROUPS entry: $ports"
}

set total [llength [concat {*}$groups]]
set x $left
foreach names $groups {
  set span [expr {($right - $left) * [llength $names] / $total}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $x [expr {$x + $span}]]
  puts [format "Pins %.3f to %.3f um: %d ports, %s" $x [expr {$x + $span}] [llength $names] \
    [lsort -unique [regsub -all {\[\d+\]} $names {}]]]
  set x [expr {$x + $span}]
}
