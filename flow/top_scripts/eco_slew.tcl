# Slew and hold ECO on the routed top
#
# The nets that cross the partition row run about 175 um with no row for a
# buffer on the way, and the router sometimes takes them down through a
# channel or along the hub on the thin layers. Their far loads then read
# up to 347 ps of slew at sign-off against the cells' 320 ps. Here each
# load over the target on the extracted wires is mended: on a net that
# crosses the row, a buffer at each edge of the row takes the span over
# the partitions alone, free of the tails at either end; on any other net
# the driver is sized up. The
# other cells stay where they are, and only the touched nets are routed
# again.
source [file join [file dirname [info script]] common.tcl]

orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Under its case analysis the scan enable tree is timed from an ideal
# slew, which sign-off's electrical check does not do, so the port is free.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The loads are judged on the kit's extraction, as sign-off makes it, from
# a DEF of the routed layout. The router's own extraction read up to 20%
# less slew than sign-off on these nets.
proc annotate {} {
  set def $::env(RESULTS_DIR)/5_2_route_eco.def
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(TOP_EXTRACTOR) -exit -no_splash \
    $::env(FLOW_SCRIPTS)/kit_extract.tcl > $::env(LOG_DIR)/5_2_route_eco_extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
annotate

set target [expr {$::env(TOP_ECO_SLEW_LIMIT) * (1 - $::env(TOP_ECO_SLEW_MARGIN) / 100.0)}]
proc loads_over {target} {
  set loads {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $target} {
      lappend loads $pin
    }
  }
  return $loads
}
set loads [loads_over $target]
puts [format "Slew ECO: %d loads over %.0f ps" [llength $loads] $target]

set block [ord::get_db_block]
lassign [partition_row_box] row_left row_bottom row_right row_top
set buffer_cell $::env(TOP_ECO_BUFFER)
set drives {BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set nets {}
foreach pin $loads {
  dict set nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}

global_route -start_incremental
set touched {}
set moved {}
set count 0
dict for {net_name pin_name} $nets {
  set net [$block findNet $net_name]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq ""} {
    puts "Slew ECO: $net_name has no driving cell and is left alone"
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lappend touched $net_name

  if {[$net getNonDefaultRule] ne "NULL"} {
    # Loads on the far side of the row from the driver
    set far {}
    foreach iterm $sinks {
      set y [lindex [[$iterm getInst] getLocation] 1]
      if {($driver_y > $row_top && $y < $row_bottom) || ($driver_y < $row_bottom && $y > $row_top)} {
        lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set south [expr {[microns $row_bottom] - 1.5}]
    set north [expr {[microns $row_top] + 1.5}]
    set far_y [expr {$driver_y > $row_top ? $south : $north}]
    set near_y [expr {$driver_y > $row_top ? $north : $south}]
    incr count
    insert_buffer -buffer_cell $::env(TOP_ECO_DRIVER) -load_pins $far \
      -location [list [microns $driver_x] $near_y] \
      -buffer_name slew_eco_near_$count -net_name slew_eco_near_$count
    insert_buffer -buffer_cell $buffer_cell -load_pins $far -location [list [microns $driver_x] $far_y] \
      -buffer_name slew_eco_far_$count -net_name slew_eco_far_$count
    lappend moved slew_eco_far_$count slew_eco_near_$count
    lappend touched {*}[lmap found [get_nets "slew_eco_far_$count* slew_eco_near_$count*"] {get_full_name $found}]
    puts "Slew ECO: $pin_name on $net_name, the row's span between two buffers at its edges"
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)\w*_ASAP7_75t_(\w+)$} $master -> kind threshold]} {
      puts "Slew ECO: $pin_name is driven by $master, which is left alone"
      continue
    }
    set chosen $master
    foreach drive $drives {
      replace_cell [get_cells [$inst getName]] ${drive}_ASAP7_75t_$threshold
      set chosen ${drive}_ASAP7_75t_$threshold
      if {[get_property [get_pins $pin_name] slew_max] <= $target} {
        break
      }
    }
    lappend moved [$inst getName]
    puts "Slew ECO: $pin_name, driver [$inst getName] $master to $chosen"
  }
}

# Only the new and resized cells move, and only their nets are routed again
if {[llength $touched]} {
  # insert_buffer appends a number to the names that it is given
  proc is_moved {name moved} {
    foreach prefix $moved {
      if {[string match ${prefix}* $name]} {
        return 1
      }
    }
    return 0
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![is_moved [$inst getName] $moved]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  annotate
}
puts [format "Slew ECO: %d loads over %.0f ps after the ECO" [llength [loads_over $target]] $target]

# Hold misses left after routing. Hold repair works on the global routes
# with a margin, and a few scan paths inside the top lost more than that
# once routed (-3.0 ps at FF on the extraction, as sign-off read it). Each
# endpoint under 2 ps here gets delay cells, the rest of the layout held,
# and only the new cells' nets are routed again.
set hold_margin 2
proc hold_wns {} {
  set worst ""
  foreach corner {slow fast} {
    set slack [worst_slack -min -corner $corner]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set hold_before [hold_wns]
puts [format "Hold ECO: worst hold %.1f ps, margin %s ps" $hold_before $hold_margin]
if {$hold_before < $hold_margin} {
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_OPTIONS)
  set added {}
  set touched {}
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      lappend added $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched $net
        }
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  annotate
  puts [format "Hold ECO: %d cells added, worst hold %.1f ps after the ECO" [llength $added] [hold_wns]]
}
