# Timing repair after the top's tree

# The partitions' clock pins are sinks whose models carry their own tree's
# insertion, so the top's registers are clocked later than those pins by
# about that much. Port budgets count from the tree's mean arrival, so the
# constraints are read again.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "After the tree: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# The tree balanced each partition's clock pin against its model's clock
# tree path, which runs to the partition's latest register, so its port
# registers came 35 to 50 ps ahead of the top's registers that talk to
# them. A chain of tree buffers in front of each pin brings the mean
# insertion of the port registers, which the views give, to the mean
# arrival of the top's own registers, within half a buffer.
source [file join [file dirname [info script]] common.tcl]
proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}
set block [ord::get_db_block]
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks core_clk]] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {![[$inst getMaster] isBlock]} {
    lappend arrivals [arrival $pin]
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
foreach inst [partition_row] {
  set name [$inst getName]
  set file [open $::env(TOP_VIEWS)/[[$inst getMaster] getName]_slow.insertion]
  lassign [read $file] label count insertion
  close $file
  set pin [get_pins $name/core_clk]
  set box [[$inst findITerm core_clk] getBBox]
  set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [expr {[microns [$box yMin]] - 2.0}]]
  set before [arrival $pin]
  set buffers 0
  while {[arrival $pin] + $insertion < $target - 8.0 && $buffers < 8} {
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
    incr buffers
  }
  puts [format "%s: clock pin at %.1f ps, port registers at %.1f against %.1f, %d buffers, now %.1f" \
    $name $before [expr {$before + $insertion}] $target $buffers [expr {[arrival $pin] + $insertion}]]
}
report_clock_skew

repair_timing_helper
repair_timing_helper -hold -allow_setup_violations
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "After repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
