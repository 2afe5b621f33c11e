# Functional ECO on the routed base layout

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/common.tcl
load_design base.odb base.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch [read_patch $::env(ECO_PATCH)]

# Chain of every scan flop, before the edits
set chain_of [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    foreach flop [chain_flops [$bterm getNet]] {
      dict set chain_of $flop $index
    }
  }
}

# Clock leaves that take no new flop. With ECO_LEAF_HOLD_PS set, a new flop
# joins only a leaf that carries no port register and on which every scan
# flop has that much hold slack at D and SI in the base's timing: a new
# load on a leaf delays its registers' clock, which takes from the hold of
# the paths that they capture and moves the port registers' arrival.
set barred_leaves {}
set port_leaves {}
if {[env_var_exists_and_non_empty ECO_LEAF_HOLD_PS]} {
  annotate_timing $::env(ECO_BASE_SPEF)
  # The clock, the reset and the scan enable reach every register.
  set from_ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set kept 1
    foreach pattern $::env(ECO_LEAF_PORTS_ASIDE) {
      if {[string match $pattern $name]} {
        set kept 0
      }
    }
    if {$kept} {
      lappend from_ports $port
    }
  }
  set port_registers [dict create]
  foreach pin [get_fanout -from $from_ports -endpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![catch {get_full_name [$pin instance]} name] && $name ne ""} {
      dict set port_registers $name 1
    }
  }
  set leaf_hold [dict create]
  set leaf_ports [dict create]
  dict for {name chain} $chain_of {
    set flop [$block findInst $name]
    set leaf [[$flop findITerm CLK] getNet]
    set cell [sta::find_instance $name]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in {D SI}} {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && (![dict exists $leaf_hold $leaf] || $slack < [dict get $leaf_hold $leaf])} {
          dict set leaf_hold $leaf $slack
        }
      }
    }
    if {[dict exists $port_registers $name] || [dict exists $port_registers [string map {\\ {}} $name]]} {
      dict incr leaf_ports $leaf
    }
  }
  dict for {leaf slack} $leaf_hold {
    set ports [expr {[dict exists $leaf_ports $leaf] ? [dict get $leaf_ports $leaf] : 0}]
    set barred [expr {$ports > 0 || $slack < $::env(ECO_LEAF_HOLD_PS)}]
    if {$barred} {
      lappend barred_leaves $leaf
    }
    if {$ports > 0} {
      lappend port_leaves $leaf
    }
    puts [format "ECO leaf %s: worst hold %.1f ps, %d port registers%s" [$leaf getName] $slack $ports \
      [expr {$barred ? ", takes no new flop" : ""}]]
  }
}

# Input ports that nothing reads in the base
set unread_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] == 0} {
    lappend unread_inputs $net
  }
}

remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
# With ECO_LAYER_ADJUSTMENT set, the new nets' global routes see that
# share of each layer's tracks as taken.
if {[env_var_exists_and_non_empty ECO_LAYER_ADJUSTMENT]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ECO_LAYER_ADJUSTMENT)
}
global_route -start_incremental

# Patch
set touched [dict create]
foreach name [dict get $patch net] {
  odb::dbNet_create $block $name
}

set new_cells {}
foreach entry [dict get $patch cell] {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [find_master $master] $name]
  foreach {pin net_name} $pins {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched $net 1
  }
  lappend new_cells $inst
}

set new_flops {}
foreach entry [dict get $patch flop] {
  lassign $entry name master d_name qn_name clock
  set inst [odb::dbInst_create $block [find_master $master] [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm D] connect [find_net $d_name]
  [$inst findITerm QN] connect [find_net $qn_name]
  dict set touched [find_net $d_name] 1
  dict set touched [find_net $qn_name] 1
  lappend new_cells $inst
  lappend new_flops [list $inst $clock]
}

foreach entry [dict get $patch connect] {
  lassign $entry inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched $old 1
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
  dict set touched [find_net $net_name] 1
}

set removed 0
foreach inst_name [dict get $patch remove] {
  set inst [find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [$iterm getNet] 1
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
global_connect

# An input port that the patch makes read gets a buffer of its own, as
# every read port has in the base.
set port_buffers 0
foreach net $unread_inputs {
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set buffered [odb::dbNet_create $block eco_port_net_$port_buffers]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $buffered
  }
  set buffer [odb::dbInst_create $block [find_master $::env(ECO_PORT_BUFFER)] eco_port_buffer_$port_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  dict set touched $net 1
  dict set touched $buffered 1
  lappend new_cells $buffer
  incr port_buffers
}
puts "ECO: $port_buffers port buffers"

# Unchanged cells are locked while the new ones are legalized
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}

# New cells start at the middle of what they connect to, then legalize
# into the free room. Deep copied cones take a pass for each level.
set flop_insts {}
foreach entry $new_flops {
  lappend flop_insts [lindex $entry 0]
}
set unplaced [llength $new_cells]
for {set pass 1} {$pass <= 100 && $unplaced > 0 || $pass <= 4} {incr pass} {
  set unplaced 0
  foreach inst $new_cells {
    lassign [neighbour_centre $inst $new_cells [expr {$pass > 1}]] x y
    if {$pass > 1 && [lsearch -exact $flop_insts $inst] >= 0} {
      lassign [driver_place $inst] driver_x driver_y
      if {$driver_x ne ""} {
        set x $driver_x
        set y $driver_y
      }
    }
    if {$x ne ""} {
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] ne "PLACED"} {
      incr unplaced
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    lassign [neighbour_centre $inst $new_cells 1 100000] x y
    if {$x eq ""} {
      error "[$inst getName] connects to nothing placed"
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
}
# With ECO_PLACEMENT = nets, each new cell then moves to the centre of its
# nets, a net counting once, until the places settle.
if {[env_var_equals ECO_PLACEMENT nets]} {
  set new_set [dict create]
  foreach inst $new_cells {
    dict set new_set $inst 1
  }
  for {set pass 1} {$pass <= 40} {incr pass} {
    set moved 0.0
    foreach inst $new_cells {
      lassign [net_centre $inst $new_set] x y
      if {$x eq ""} {
        continue
      }
      lassign [$inst getLocation] old_x old_y
      set moved [expr {$moved + abs($x - $old_x) + abs($y - $old_y)}]
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
    }
  }
  puts [format "ECO placement by nets: the last pass moved the new cells %.1f um in all" [expr {$moved / $dbu}]]
}

# With ECO_SPARE_RADIUS set, a new gate whose kind a spare cell of the base
# has, within that many microns of its place, is made by the spare instead,
# nearest pairs first: the spare is already placed, and it is neither added
# nor resized. A gate whose output spans more than ECO_STRONG_SPAN microns
# keeps its new cell, which may take a stronger size.
if {[env_var_exists_and_non_empty ECO_SPARE_RADIUS]} {
  set pairs {}
  foreach spare [$block getInsts] {
    set spare_kind [lindex [master_drive [[$spare getMaster] getName]] 0]
    if {![string match spare_* [$spare getName]] || $spare_kind eq "" || [string match TIE* $spare_kind]} {
      continue
    }
    lassign [$spare getLocation] spare_x spare_y
    foreach inst $new_cells {
      if {[string match eco_port_buffer_* [$inst getName]] ||
          [lindex [master_drive [[$inst getMaster] getName]] 0] ne $spare_kind ||
          [output_span $inst] > $::env(ECO_STRONG_SPAN)} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $spare_x) + abs($y - $spare_y)) / double($dbu)}]
      if {$distance <= $::env(ECO_SPARE_RADIUS)} {
        lappend pairs [list $distance $inst $spare]
      }
    }
  }
  set taken [dict create]
  set by_spares 0
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance inst spare
    if {[dict exists $taken $inst] || [dict exists $taken $spare]} {
      continue
    }
    dict set taken $inst 1
    dict set taken $spare 1
    # Spares stand dont_touch in the base; the mark is lifted for the
    # reconnection only, so that repair leaves the spare's size as it is.
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched $net 1
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$spare findITerm $pin] connect $net
        dict set touched $net 1
      }
    }
    $spare setDoNotTouch 1
    puts [format "ECO: %s made by the spare %s, %.1f um from its place" [$inst getName] [$spare getName] $distance]
    set index [lsearch -exact $new_cells $inst]
    set new_cells [lreplace $new_cells $index $index]
    odb::dbInst_destroy $inst
    incr by_spares
  }
  puts "ECO: $by_spares new gates made by spare cells"
}
detailed_placement

# A new cell whose output spans more than ECO_STRONG_SPAN microns takes the
# strongest size of its kind: a new cell counts as added whatever its size.
if {[env_var_exists_and_non_empty ECO_STRONG_SPAN]} {
  set strengthened 0
  foreach inst $new_cells {
    if {[string match eco_port_buffer_* [$inst getName]]} {
      continue
    }
    if {[output_span $inst] > $::env(ECO_STRONG_SPAN)} {
      set master [strongest_master [$inst getMaster] $::env(DONT_USE_CELLS)]
      if {$master ne [$inst getMaster]} {
        $inst swapMaster $master
        incr strengthened
      }
    }
  }
  puts "ECO: $strengthened new cells over $::env(ECO_STRONG_SPAN) um of output wire take their strongest size"
  detailed_placement
}
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# Scan enable nets of the base by their worst slew, read with the port free
# (its case analysis times the enable tree from an ideal slew). With
# ECO_ENABLE_RADIUS set, a new flop takes the enable net with the most slew
# in hand among the base flops within that many um, so that no enable pin
# needs a buffer; the grant partition's enable nets run close to the limit.
proc enable_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
set enable_slew [dict create]
if {[env_var_exists_and_non_empty ECO_ENABLE_RADIUS]} {
  annotate_timing $::env(ECO_BASE_SPEF)
  unset_case_analysis [get_ports scan_en]
  dict for {name chain} $chain_of {
    set net [[[$block findInst $name] findITerm SE] getNet]
    if {![dict exists $enable_slew $net]} {
      dict set enable_slew $net [enable_worst_slew $net]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
}
proc enable_net {inst neighbour chain_of enable_slew} {
  set best [[$neighbour findITerm SE] getNet]
  if {![dict size $enable_slew]} {
    return $best
  }
  set radius [expr {$::env(ECO_ENABLE_RADIUS) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [$inst getLocation] x y
  dict for {name chain} $chain_of {
    set flop [[ord::get_db_block] findInst $name]
    lassign [$flop getLocation] fx fy
    if {abs($fx - $x) + abs($fy - $y) > $radius} {
      continue
    }
    set net [[$flop findITerm SE] getNet]
    if {[dict get $enable_slew $net] < [dict get $enable_slew $best]} {
      set best $net
    }
  }
  return $best
}

# New flops: the clock leaf and scan enable of the nearest base flop on the
# same clock, and a place in that flop's chain just before it
# With ECO_FLOPS_PER_LEAF set, a leaf takes at most that many new flops, so
# that no leaf's arrival moves much.
set inserted [dict create]
set base_flops $chain_of
set new_on_leaf [dict create]
set full_leaves $barred_leaves
# The clock leaf comes from the nearest flop on a leaf that may take one;
# the scan enable and the place in a chain from the nearest flop of all, so
# that the enable's wire stays short.
foreach entry $new_flops {
  lassign $entry inst clock
  set clock_neighbour [nearest_flop $inst $clock $base_flops $full_leaves]
  set neighbour [nearest_flop $inst $clock $base_flops]
  # A leaf far away slews the new flop's clock pin (76 ps against 60 at TT
  # at 54 um in the grant partition). Beyond ECO_LEAF_RADIUS um the nearest
  # leaf without a port register serves, whatever its hold and new flops,
  # and hold repair mends what that costs.
  if {[env_var_exists_and_non_empty ECO_LEAF_RADIUS]} {
    lassign [$inst getLocation] x y
    lassign [$clock_neighbour getLocation] cx cy
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {abs($cx - $x) + abs($cy - $y) > $::env(ECO_LEAF_RADIUS) * $dbu} {
      set clock_neighbour [nearest_flop $inst $clock $base_flops $port_leaves]
      puts "ECO flop [$inst getName]: no free leaf within $::env(ECO_LEAF_RADIUS) um"
    }
  }
  set leaf [[$clock_neighbour findITerm CLK] getNet]
  dict incr new_on_leaf $leaf
  if {[env_var_exists_and_non_empty ECO_FLOPS_PER_LEAF] &&
      [dict get $new_on_leaf $leaf] >= $::env(ECO_FLOPS_PER_LEAF)} {
    lappend full_leaves $leaf
  }
  [$inst findITerm CLK] connect $leaf
  dict set touched $leaf 1
  set enable [enable_net $inst $neighbour $base_flops $enable_slew]
  # A net that took a new flop reads 10 ps worse for the next choice, so
  # that new flops spread over the nets
  if {[dict exists $enable_slew $enable]} {
    dict set enable_slew $enable [expr {[dict get $enable_slew $enable] + 10.0}]
  }
  [$inst findITerm SE] connect $enable
  dict set touched $enable 1
  set scan_in [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$neighbour findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set touched $scan_in 1
  set chain [dict get $chain_of [$neighbour getName]]
  dict set chain_of [$inst getName] $chain
  dict incr inserted $chain
  puts "ECO flop [$inst getName]: clock [$leaf getName] from [$clock_neighbour getName], scan chain $chain after [$neighbour getName]"
}

# Nets left without any pin go
foreach net [dict keys $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $net
    odb::dbNet_destroy $net
  }
}

# Wires of every touched net are rerouted
set rerouted 0
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: [llength [dict get $patch cell]] cells and [llength $new_flops] flops added, $removed removed, $rerouted nets to reroute"
free_wires_near $new_cells

global_route -end_incremental

eco_detailed_route

if {[check_antennas]} {
  repair_antennas
  eco_detailed_route
}

# Setup repair on the extracted wires, only where the patch left a miss or
# less than ECO_SETUP_MARGIN (ps, 0 unless a level's settings give one).
# Repair is held to the cells of failing paths, since every resize counts
# against the ECO's limit.
set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extracted_timing

# Scan enable nets that took new flops. Under its case analysis the enable
# tree is timed from an ideal slew, so their loads are read with the port
# free, against the cells' limit less ECO_ENABLE_SLEW_MARGIN percent: the
# grant partition's new flops took eight enable pins 6 ps over the limit at
# sign-off.
set enable_nets [lsort -unique [lmap entry $new_flops {[[lindex $entry 0] findITerm SE] getNet}]]
proc enable_misses {nets} {
  if {![info exists ::env(ECO_ENABLE_SLEW_MARGIN)]} {
    return 0
  }
  set target [expr {$::env(ECO_ENABLE_SLEW_LIMIT) * (1 - $::env(ECO_ENABLE_SLEW_MARGIN) / 100.0)}]
  unset_case_analysis [get_ports scan_en]
  set misses 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] > $target} {
          incr misses
        }
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $misses
}

set slack [worst_slack -max]
set slews [sta::max_slew_violation_count]
set enables [enable_misses $enable_nets]
puts [format "ECO setup after routing: %.1f ps, %d slew violations, %d enable pins over" $slack $slews $enables]
for {set round 1} {$round <= 3 && ($slack < $margin || $slews > 0 || $enables > 0)} {incr round} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  # The first round may only size the new cells, which count as added
  # whatever their size; base cells are held until a later round.
  if {$round == 1} {
    foreach inst [$block getInsts] {
      set_dont_touch [sta::find_instance [$inst getName]]
    }
    foreach inst $new_cells {
      unset_dont_touch [sta::find_instance [$inst getName]]
    }
  }
  # Repair moved base cells beside the new ones, though they were held
  # dont_touch, and rewired their nets. With every wire held, base cells
  # are locked in the first round. With held clock nets, the base cells on
  # a clock net are locked in every round, since a held wire can't follow
  # a moved pin.
  set base_locked {}
  if {[env_var_equals ECO_HOLD_WIRES clock]} {
    set base_locked [lock_base_cells $new_cells 1]
  } elseif {$round == 1 && [env_var_exists_and_non_empty ECO_HOLD_WIRES]} {
    set base_locked [lock_base_cells $new_cells 0]
  }
  if {$slews > 0} {
    repair_design
  }
  if {$enables > 0} {
    unset_case_analysis [get_ports scan_en]
    set_dont_touch [get_nets *]
    foreach net $enable_nets {
      unset_dont_touch [sta::find_net [$net getName]]
    }
    repair_design -slew_margin $::env(ECO_ENABLE_SLEW_MARGIN)
    unset_dont_touch [get_nets *]
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$slack < $margin} {
    if {$round == 1} {
      repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning -skip_pin_swap
    } else {
      repair_timing -setup -few_cells -setup_margin $margin
    }
  }
  if {$round == 1} {
    foreach inst [$block getInsts] {
      unset_dont_touch [sta::find_instance [$inst getName]]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst [concat $locked $base_locked] {
    $inst setPlacementStatus PLACED
  }
  set changed 0
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr changed
    lappend changed_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  free_wires_near $changed_cells
  global_route -end_incremental
  eco_detailed_route
  extracted_timing
  set slack [worst_slack -max]
  set slews [sta::max_slew_violation_count]
  set enables [enable_misses $enable_nets]
  puts [format "ECO setup after repair round %d, %d cells changed: %.1f ps, %d slew violations, %d enable pins over" \
    $round $changed $slack $slews $enables]
}
# Hold repair where the patch left a miss, such as a port that it made
# read straight into a new flop. With ECO_HOLD_MARGIN (ps) it pads the ends
# that miss to that margin instead of the flow's, since the flow's would
# also pad every base end between 0 and its margin.
set hold [worst_slack -min]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
puts [format "ECO hold after setup repair: %.1f ps" $hold]
if {$hold < 0} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  set base_locked {}
  if {[env_var_equals ECO_HOLD_WIRES clock]} {
    set base_locked [lock_base_cells $new_cells 1]
  }
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst [concat $locked $base_locked] {
    $inst setPlacementStatus PLACED
  }
  set changed 0
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr changed
    lappend changed_cells $inst
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  free_wires_near $changed_cells
  global_route -end_incremental
  eco_detailed_route
  extracted_timing
  puts [format "ECO after hold repair, %d cells changed: setup %.1f ps, hold %.1f ps" \
    $changed [worst_slack -max] [worst_slack -min]]
}

check_rule_routes

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Scan chain lengths: the base stitching with the inserted flops
set report [open $::env(ECO_SCAN_REPORT) w]
set base_report [open $::env(ECO_BASE_SCAN_REPORT)]
while {[gets $base_report line] >= 0} {
  if {[regexp {^Scan chain (\d+): (\d+) flops, (.*)$} $line -> index count domain]} {
    if {[dict exists $inserted $index]} {
      incr count [dict get $inserted $index]
    }
    puts $report "Scan chain $index: $count flops, $domain"
  }
}
close $base_report
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
