# Hold repair on the routed partition
#
# Hold repair works on the global routes with a margin, and the reset's
# paths into the SRAM enables lose more than that once routed (12 to 23 ps
# at FF, where other endpoints lose a few). Every endpoint under
# ROUTE_HOLD_MARGIN ps on the kit's extraction gets delay cells here, the
# rest of the layout held, and only the new cells' nets are routed again.

set block [ord::get_db_block]

proc annotate {} {
  set def $::env(RESULTS_DIR)/5_2_route_hold.def
  set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(ROUTE_EXTRACTOR) -exit -no_splash \
    $::env(FLOW_SCRIPTS)/kit_extract.tcl > $::env(LOG_DIR)/5_2_route_hold_extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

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

# Port budgets follow the routed tree, and the loads that the constraints
# set count only once the parasitics are read again.
annotate
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_hold.spef
}
set margin $::env(ROUTE_HOLD_MARGIN)
set before [hold_wns]
puts [format "Routed hold: worst %.1f ps, margin %s ps, setup %.1f ps" $before $margin \
  [worst_slack -max -corner slow]]

if {$before < $margin} {
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  source $::env(FLOW_SCRIPTS)/repair_aims.tcl
  hold_cells_free
  # Sizing a gate on the reset's path once took 44 ps of its setup for
  # 8 ps of hold, so setup keeps ROUTE_SETUP_MARGIN.
  repair_timing -hold -hold_margin $margin -setup_margin $::env(ROUTE_SETUP_MARGIN) {*}[hold_options]
  hold_cells_bar

  # New and resized cells
  set added {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name] || [dict get $existing $name] ne [[$inst getMaster] getName]} {
      lappend added $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched $net
        }
      }
    }
  }

  # Only the new and resized cells move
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
  set after [hold_wns]
  puts [format "Routed hold: %d cells added or resized, worst %.1f ps after, setup %.1f ps" \
    [llength $added] $after [worst_slack -max -corner slow]]
  if {$after < 0} {
    error [format "routed hold still misses by %.1f ps" [expr {-$after}]]
  }
}
