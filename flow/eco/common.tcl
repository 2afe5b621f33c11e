# Procedures of the ECO scripts

# Patch file: one Tcl list a line, its first word the kind of entry
proc read_patch {path} {
  set patch [dict create net {} flop {} cell {} connect {} remove {} endpoint {}]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set kind [lindex $line 0]
    if {![dict exists $patch $kind]} {
      error "unknown patch entry: $line"
    }
    if {$kind in {net remove endpoint}} {
      dict lappend patch $kind [lindex $line 1]
    } else {
      dict lappend patch $kind [lrange $line 1 end]
    }
  }
  close $file
  return $patch
}

# The database escapes the brackets of a flattened name, the netlists don't.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [escaped $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name"
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [escaped $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name"
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

# Extracted parasitics for each corner. The port budgets follow the clock
# tree, as at sign-off, so the constraints are read again with the tree
# built, and the parasitics once more for the loads that they set.
proc annotate_timing {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Timing reads the extraction only through a SPEF, as in the final report
proc extracted_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_check.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_check.spef
  }
}

# Worst setup slack at the data pin of each endpoint register. Registers
# that the patch adds are not in the base.
proc write_endpoint_slack {endpoints path {new_ones_absent 0}} {
  set file [open $path w]
  foreach name $endpoints {
    if {$new_ones_absent && [catch {find_inst $name}]} {
      continue
    }
    set cell [sta::find_instance [[find_inst $name] getName]]
    set slack ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        set slack [get_property $pin slack_max]
      }
    }
    if {$slack eq ""} {
      error "no pin D on $name"
    }
    puts $file "$name $slack"
  }
  close $file
}

# Scan flops in chain order from a scan input's net
proc chain_flops {net} {
  set flops {}
  while {1} {
    set next ""
    set front [list $net]
    set seen [dict create]
    while {[llength $front] && $next eq ""} {
      set current [lindex $front 0]
      set front [lrange $front 1 end]
      if {[dict exists $seen $current]} {
        continue
      }
      dict set seen $current 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
          lappend front [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq "" || $next in $flops} {
      return [lmap inst $flops {$inst getName}]
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [lmap inst $flops {$inst getName}]
    }
  }
}

# Centre of the placed cells that share a net with a cell, high-fanout nets aside
proc neighbour_centre {inst others ignore_others {fanout 24}} {
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      if {$ignore_others == 0 && [lsearch -exact $others $cell] >= 0} {
        continue
      }
      set box [$cell getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    # A port's pin weighs as four cells, so that a cell on a port's net
    # stays near the port.
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x_sum [expr {$x_sum + 4 * ([$box xMin] + [$box xMax]) / 2.0}]
      set y_sum [expr {$y_sum + 4 * ([$box yMin] + [$box yMax]) / 2.0}]
      incr count 4
    }
  }
  if {$count == 0} {
    return {"" ""}
  }
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

# Centre of a cell's nets, each net counting once. A net that a base cell or
# an input port drives counts twice, at its driver: that driver keeps its
# size, where a new driver can be made stronger at no cost to the change's
# count. Any other net counts at the centre of its other placed pins.
proc net_centre {inst new_cells {fanout 24}} {
  set x_sum 0.0
  set y_sum 0.0
  set weight_sum 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout} {
      continue
    }
    set fixed_driver ""
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[$other isOutputSignal] && $cell ne $inst && ![dict exists $new_cells $cell] &&
          [$cell getPlacementStatus] ne "NONE"} {
        set fixed_driver [$cell getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set fixed_driver [$bterm getBBox]
      }
    }
    if {$fixed_driver ne ""} {
      set x_sum [expr {$x_sum + ([$fixed_driver xMin] + [$fixed_driver xMax])}]
      set y_sum [expr {$y_sum + ([$fixed_driver yMin] + [$fixed_driver yMax])}]
      incr weight_sum 2
      continue
    }
    set net_x 0.0
    set net_y 0.0
    set count 0
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$cell getBBox]
      set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set x_sum [expr {$x_sum + $net_x / $count}]
    set y_sum [expr {$y_sum + $net_y / $count}]
    incr weight_sum
  }
  if {$weight_sum == 0} {
    return {"" ""}
  }
  return [list [expr {$x_sum / $weight_sum}] [expr {$y_sum / $weight_sum}]]
}

# Half perimeter of the pins on a cell's output net, in microns
proc output_span {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      set box [[$other getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  }
  return 0
}

# Drive of a master from its name: AO21x2 gives 2, OAI21xp5 0.5, NOR2x1p5
# 1.5, BUFx12f 12. The family, the drive and the threshold flavour, or an
# empty list for a name of another form.
proc master_drive {name} {
  if {![regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?)f?_(ASAP7_.*)$} $name -> family drive flavour]} {
    return {}
  }
  if {[string index $drive 0] eq "p"} {
    set drive "0.[string range $drive 1 end]"
  }
  return [list $family [string map {p .} $drive] $flavour]
}

# Strongest master of a cell's family in its threshold flavour, up to a drive
# of 8, outside the cells that the flow does not use: AO21x1_ASAP7_75t_R
# gives AO21x2_ASAP7_75t_R.
proc strongest_master {master dont_use} {
  set own [master_drive [$master getName]]
  if {$own eq ""} {
    return $master
  }
  lassign $own family drive flavour
  set best $master
  set best_drive $drive
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      set other [master_drive $name]
      if {$other eq "" || [lindex $other 0] ne $family || [lindex $other 2] ne $flavour} {
        continue
      }
      set other_drive [lindex $other 1]
      if {$other_drive <= $best_drive || $other_drive > 8} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && [llength [$candidate getMTerms]] == [llength [$master getMTerms]]} {
        set best $candidate
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Port or clock gate behind a clock net's buffers
proc clock_source {net} {
  for {set step 0} {$step < 100} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [string map {\\ {}} [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock loop at [$net getName]"
}

# Nearest base scan flop on the given clock, in a chain
proc nearest_flop {inst clock chain_of {full_leaves {}}} {
  set box [$inst getBBox]
  set best ""
  set best_distance 0
  set sources [dict create]
  dict for {name chain} $chain_of {
    set flop [[ord::get_db_block] findInst $name]
    if {$flop eq "NULL" || $flop eq $inst} {
      continue
    }
    set clock_net [[$flop findITerm CLK] getNet]
    if {![dict exists $sources $clock_net]} {
      dict set sources $clock_net [clock_source $clock_net]
    }
    if {[dict get $sources $clock_net] ne [string map {\\ {}} $clock]} {
      continue
    }
    if {[lsearch -exact $full_leaves $clock_net] >= 0} {
      continue
    }
    set other [$flop getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan flop on clock $clock near [$inst getName]"
  }
  return $best
}

# The router can stop on a pin without access (DRT-1231) on nets that the
# patch did not touch. The wires of every net of the cells around the new
# ones are then destroyed as well, and the route runs once more.
proc eco_detailed_route {{near {}}} {
  if {![catch {detailed_route_once} message]} {
    return
  }
  if {![string match *DRT-1231* $message] || $near eq ""} {
    error $message
  }
  puts "ECO: $message; rerouting the nets around the new cells"
  set block [ord::get_db_block]
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  set nets [dict create]
  foreach inst $near {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
          [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          dict set nets $net 1
        }
      }
    }
  }
  foreach net [dict keys $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: [dict size $nets] more nets rerouted"
  detailed_route_once
}

proc detailed_route_once {} {
  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log {*}$arguments -verbose 1
}

# Place of the cell that drives a flop's D pin, where it is placed. A new
# flop stands beside the logic that feeds it, and its own output carries
# the long way to its loads.
proc driver_place {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return {"" ""}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] ne "NONE"} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  return {"" ""}
}
