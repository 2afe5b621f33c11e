# Slew ECO on the routed top
#
# The wires that cross the partitions on M7 can't be buffered, so the slew
# at their far end follows the wire. Sign-off's extraction read 325 ps at
# one such load where the flow's read under the 320 ps limit. Drivers of
# loads over the target on the extracted wires are sized up here, the other
# cells stay where they are, and only the touched nets are routed again.

orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

set target [expr {$::env(TOP_ECO_SLEW_LIMIT) * (1 - $::env(TOP_ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $target [current_design]

# Loads over the target, and their drivers
with_output_to_variable text {report_check_types -max_slew -violators}
set loads {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
    dict set loads $name $slew
  }
}
puts [format "Slew ECO: %d loads over %.0f ps" [dict size $loads] $target]

proc load_slew {pin_name} {
  return [get_property [get_pins $pin_name] slew_max]
}

# Buffers in rising drive, in the driver's own threshold and then LVT
set drives {BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set block [ord::get_db_block]
set changed {}
dict for {name slew} $loads {
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set inst [get_cells -of_objects $driver]
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![regexp {^(BUF|HB)\w*_ASAP7_75t_(\w+)$} $master -> kind threshold]} {
    puts "Slew ECO: $name ($slew ps) is driven by $master, which is left alone"
    continue
  }
  set candidates {}
  foreach flavour [lsort -unique [list $threshold L]] {
    foreach drive $drives {
      lappend candidates ${drive}_ASAP7_75t_$flavour
    }
  }
  set chosen $master
  foreach candidate $candidates {
    replace_cell $inst $candidate
    set chosen $candidate
    if {[load_slew $name] <= $target} {
      break
    }
  }
  lappend changed [get_full_name $inst]
  puts [format "Slew ECO: %s %s to %s, %s from %.1f to %.1f ps" [get_full_name $inst] $master \
    $chosen $name $slew [load_slew $name]]
}

# Only the resized cells move, and only their nets are routed again
if {[llength $changed]} {
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
with_output_to_variable text {report_check_types -max_slew -violators}
puts "Slew ECO: [regexp -all {VIOLATED} $text] loads over $target ps after the ECO"
