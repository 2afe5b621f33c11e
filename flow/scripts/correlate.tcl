# Endpoint slacks, slews and row-crossing nets of one mode, for the comparison with sign-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CORRELATE_STAGE)
set database [dict get {cts 4_cts grt 5_1_grt final 6_final} $stage]
read_db $::env(RESULTS_DIR)/$database.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Parasitics: the stage's own estimate, the router's final SPEF, or a
# SPEF file named outright (the kit's extraction, sign-off's)
set parasitics $::env(CORRELATE_PARASITICS)
proc annotate {stage parasitics} {
  switch $parasitics {
    estimate {
      if {$stage eq "cts"} {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
      } else {
        estimate_parasitics -global_routing
      }
    }
    router {
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
      }
    }
    default {
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $parasitics
      }
    }
  }
}

# Port budgets follow the tree, so the constraints are read once the
# parasitics are in, and the parasitics again for the loads they set.
annotate $stage $parasitics
set ::clock_tree_built 1
source $::env(CORRELATE_SDC)
set_propagated_clock [all_clocks]
annotate $stage $parasitics

set out [open $::env(CORRELATE_OUT).tmp w]
puts $out "# $::env(DESIGN_NAME) $stage [file tail $::env(CORRELATE_SDC)] $::env(CORRELATE_PARASITICS)"

# worst path to each endpoint, in ns
foreach corner $::env(CORNERS) {
  foreach {check side} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      if {$slack eq "INF" || $slack eq "-INF"} {
        continue
      }
      puts $out [format "slack\t%s\t%s\t%.6f\t%s\t%s" $corner $check [expr {$slack / 1000.0}] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
}

# Cell input slews over half the cells' 320 ps limit, with the scan enable
# free: under its case analysis the timer starts that tree from an ideal
# slew. Macro pins have limits of their own.
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set corners [join $::env(CORNERS) _]
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"
      || [[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > 160} {
    lappend slews [list [get_full_name $pin] $slew]
  }
}
foreach pair [lsort -real -decreasing -index 1 $slews] {
  puts $out [format "slew\t%s\t%s\t%.6f" $corners [lindex $pair 0] [expr {[lindex $pair 1] / 1000.0}]]
}

# Nets that carry the top's crossing rule, with their slowest load
set rule [$block findNonDefaultRule crossing]
if {$rule ne "NULL"} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $rule} {
      continue
    }
    set worst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$worst eq "" || $slew > [lindex $worst 1]} {
        set worst [list [get_full_name $pin] $slew]
      }
    }
    if {$worst ne ""} {
      puts $out [format "crossing\t%s\t%s\t%s\t%.6f" $corners [$net getName] [lindex $worst 0] \
        [expr {[lindex $worst 1] / 1000.0}]]
    }
  }
}
close $out
file rename -force $::env(CORRELATE_OUT).tmp $::env(CORRELATE_OUT)
