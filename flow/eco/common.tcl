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

# A route that ends with violations left stops the ECO: the router ends
# such a route without an error.
proc eco_detailed_route {} {
  if {[env_var_exists_and_non_empty ECO_HOLD_WIRES]} {
    set held [hold_wires]
    set rule_kept [expr {[info exists ::eco_rule_obstructions] && [llength $::eco_rule_obstructions] > 0}]
    set report $::env(REPORTS_DIR)/5_route_drc.rpt
    set pass 1
    set shut_in 0
    while {1} {
      file delete -force $report
      utl::teeStringBegin
      set failed [catch {detailed_route_once} message]
      set output [utl::teeStringEnd]
      if {$failed} {
        # Pins that held wires shut in set free the wires over them
        set freed 0
        if {[string match *DRT-0073* $message] && $shut_in < 5} {
          foreach {line inst_name pin} [regexp -all -inline {No access point for (\S+)/(\S+) } $output] {
            incr freed [free_wires_over [[ord::get_db_block] findInst $inst_name] $pin]
          }
          incr shut_in
          puts "ECO: pins without access past held wires, $freed held nets set free"
        }
        if {$freed > 0} {
          continue
        }
        release_wires $held
        error $message
      }
      set violations [detailed_route_num_drvs]
      # The router counts each held wire under its own rule obstruction as
      # a short, and a held wire near another's obstruction as a spacing
      # violation. Those go with the obstructions, and are left out here.
      set covered [covered_wires $report]
      if {$covered > 0} {
        puts "ECO route: $covered violations between held wires and rule obstructions, not counted"
        set violations [expr {$violations - $covered}]
      }
      puts "ECO route: $violations violations"
      if {$violations == 0} {
        break
      }
      set blocking [violation_nets $report]
      # Held wires in the remaining violations give way in the next pass
      set freed 0
      foreach net $held {
        if {[$net isSpecial] && [dict exists $blocking [$net getName]] && [$net getSigType] eq "SIGNAL"} {
          $net clearSpecial
          incr freed
        }
      }
      puts "ECO: route pass $pass left $violations violations on [dict size $blocking] nets, $freed held nets set free"
      if {$pass >= $::env(ECO_HOLD_PASSES)} {
        release_wires $held
        error "ECO: the route left $violations violations after $pass passes"
      }
      incr pass
    }
    release_wires $held
    if {$rule_kept} {
      set ::eco_rule_check 1
    }
    return
  }
  detailed_route_once
  set violations [detailed_route_num_drvs]
  puts "ECO route: $violations violations"
  if {$violations > 0} {
    error "ECO: the route left $violations violations"
  }
}

# Held wires. Left free, the router moved thousands of untouched wires out
# of the way of an ECO's new ones, the clock trunk among them. With
# ECO_HOLD_WIRES set, every net that keeps its wire is made special for the
# route, so that it stays exactly as it is. ECO_HOLD_WIRES = clock holds
# only the clock nets that keep their wire, and leaves every signal net
# free. The router no longer sees a held net's non-default rule, and keeps
# only the plain spacing to it.
proc hold_wires {} {
  set block [ord::get_db_block]
  set clocks_only [env_var_equals ECO_HOLD_WIRES clock]
  set held {}
  set ::eco_held_names [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial] || ([info exists ::eco_free_nets] && [dict exists $::eco_free_nets $net])} {
      continue
    }
    if {$clocks_only && [$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setSpecial
    lappend held $net
    dict set ::eco_held_names [$net getName] 1
  }
  puts "ECO: [llength $held] nets held"
  if {[env_var_exists_and_non_empty ECO_HOLD_RULE_LAYERS]} {
    keep_rule_spacing $held
  }
  return $held
}

# Rule spacing of held nets. Each wire and via of a held net with a
# non-default rule on ECO_HOLD_RULE_LAYERS gets an obstruction over it,
# wider by the rule's extra spacing on each side, until the route ends. The
# obstruction takes the wire's own width for the rules, since at its drawn
# width the wide-metal spacing of M4 and M5 would hold. With
# ECO_HOLD_SPACE_ALL set, a held net without a rule is kept at twice the
# layer's spacing in the same way.
proc keep_rule_spacing {held} {
  set block [ord::get_db_block]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set ::eco_rule_obstructions {}
  set rule_nets 0
  foreach net $held {
    set rule [$net getNonDefaultRule]
    set layer_rules [dict create]
    if {$rule ne "NULL"} {
      foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        if {[$layer getName] in $::env(ECO_HOLD_RULE_LAYERS)} {
          dict set layer_rules $layer [list [$layer_rule getWidth] [$layer_rule getSpacing]]
        }
      }
    } elseif {[env_var_exists_and_non_empty ECO_HOLD_SPACE_ALL]} {
      foreach name $::env(ECO_HOLD_RULE_LAYERS) {
        set layer [[ord::get_db_tech] findLayer $name]
        dict set layer_rules $layer [list [$layer getWidth] [expr {2 * [$layer getSpacing]}]]
      }
    } else {
      continue
    }
    incr rule_nets
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      foreach box [wire_shape_boxes $shape] {
        lassign $box layer x1 y1 x2 y2
        if {![dict exists $layer_rules $layer]} {
          continue
        }
        lassign [dict get $layer_rules $layer] width spacing
        set extra [expr {$spacing - [$layer getSpacing]}]
        set obstruction [odb::dbObstruction_create $block $layer \
          [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
        $obstruction setEffectiveWidth $width
        lappend ::eco_rule_obstructions $obstruction
      }
    }
  }
  puts "ECO: [llength $::eco_rule_obstructions] obstructions keep the rule spacing of $rule_nets held nets"
}

# Metal of a wire shape, a via's on each routing layer: {layer x1 y1 x2 y2}
proc wire_shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Held wires on ECO_HOLD_FREE_LAYERS over a pin of a new or resized cell
# could shut it in, so they are left free. The router then keeps most of
# them where they are: destroyed and routed anew, more of them changed.
proc free_wires_near {cells} {
  if {![env_var_exists_and_non_empty ECO_HOLD_FREE_LAYERS]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {2 * $dbu}]
  set boxes [dict create]
  foreach inst $cells {
    set pin_boxes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pin_boxes [$iterm getBBox]
      }
    }
    foreach box $pin_boxes {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      for {set b [expr {$y1 / $band}]} {$b <= $y2 / $band} {incr b} {
        dict lappend boxes $b [list $x1 $y1 $x2 $y2]
      }
    }
  }
  if {![info exists ::eco_free_nets]} {
    set ::eco_free_nets [dict create]
  }
  set freed 0
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set blocking 0
    $walker begin $wire
    while {!$blocking && [$walker next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni $::env(ECO_HOLD_FREE_LAYERS)} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set b [expr {$y1 / $band}]} {$b <= $y2 / $band && !$blocking} {incr b} {
        if {![dict exists $boxes $b]} {
          continue
        }
        foreach box [dict get $boxes $b] {
          lassign $box bx1 by1 bx2 by2
          if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            set blocking 1
            break
          }
        }
      }
    }
    if {$blocking} {
      dict set ::eco_free_nets $net 1
      incr freed
    }
  }
  puts "ECO: $freed wires over new pins left free"
}

# Held nets with wire over a pin are set free
proc free_wires_over {inst pin} {
  if {$inst eq "NULL"} {
    return 0
  }
  set box [[$inst findITerm $pin] getBBox]
  set margin [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 10}]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  set freed 0
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2 M3}} {
        continue
      }
      if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
        $net clearSpecial
        incr freed
        break
      }
    }
  }
  return $freed
}

# Nets that the router's report of the violations left names
proc violation_nets {report} {
  set nets [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*srcs:*" $line]} {
      foreach word [regexp -all -inline {\S+} $line] {
        if {[string match net:* $word]} {
          dict set nets [string range $word 4 end] 1
        }
      }
    }
  }
  close $file
  return $nets
}

# Violations between a held net and an obstruction alone, while rule
# obstructions are in place
proc covered_wires {report} {
  if {![info exists ::eco_rule_obstructions] || [llength $::eco_rule_obstructions] == 0 || ![file exists $report]} {
    return 0
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:\s+net:(\S+)\s+obstruction:\s*$} $line -> net] && [dict exists $::eco_held_names $net]} {
      incr count
    }
  }
  close $file
  return $count
}

# Routes that left out violations at rule obstructions are checked once
# more when the ECO's last route is done, the obstructions gone
proc check_rule_routes {} {
  if {![info exists ::eco_rule_check]} {
    return
  }
  set report $::env(REPORTS_DIR)/eco_rule_check.rpt
  file delete -force $report
  drt::check_drc -output_file $report
  set violations 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
  puts "ECO route, checked without the rule obstructions: $violations violations"
  if {$violations > 0} {
    error "ECO: the route left $violations violations"
  }
}

proc release_wires {held} {
  foreach net $held {
    $net clearSpecial
  }
  if {[info exists ::eco_rule_obstructions]} {
    foreach obstruction $::eco_rule_obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    set ::eco_rule_obstructions {}
  }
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

# Base cells locked for a repair: every placed cell that is not new, or
# only those with a pin on a clock net
proc lock_base_cells {new_cells clock_cells_only} {
  set new_set [dict create]
  foreach inst $new_cells {
    dict set new_set $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new_set $inst]} {
      continue
    }
    if {$clock_cells_only} {
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set on_clock 1
          break
        }
      }
      if {!$on_clock} {
        continue
      }
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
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
