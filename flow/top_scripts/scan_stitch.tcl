# Scan chains of the top's own flops, stitched by location. The partitions'
# chains pass straight through to their ports in the netlist.
source [file join [file dirname [info script]] common.tcl]

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }
proc by_x {insts} { lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $insts }
proc by_y {insts} { lsort -command {apply {{a b} {expr {[y_of $a] - [y_of $b]}}}} $insts }

# A hub chain runs up the west half of its strip and down the east half, so
# both ends sit near the scan ports on the south edge.
proc hub_chains {flops count} {
  set flops [by_x $flops]
  set total [llength $flops]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    lappend chains [concat [by_y [lrange $strip 0 $half-1]] [lreverse [by_y [lrange $strip $half end]]]]
  }
  return $chains
}

# A chain of the north strip climbs its end region, runs away from the end
# along the upper rows of its stretch of the strip, comes back along the
# lower rows and goes down the end region again. Its wires then never cross
# the partitions, whose M7 tracks belong to the bus.
proc outer_chains {ends north count side} {
  set ends [by_y $ends]
  set north [by_x $north]
  if {$side eq "east"} {
    set north [lreverse $north]
  }
  set total [llength $north]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set up {}
    set down {}
    for {set i $k} {$i < [llength $ends]} {incr i $count} {
      if {($i / $count) % 2 == 0} {
        lappend up [lindex $ends $i]
      } else {
        lappend down [lindex $ends $i]
      }
    }
    set stretch [lrange $north [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set rows [by_y $stretch]
    set half [expr {[llength $rows] / 2}]
    set out [by_x [lrange $rows $half end]]
    set back [lreverse [by_x [lrange $rows 0 $half-1]]]
    if {$side eq "east"} {
      set out [lreverse $out]
      set back [lreverse $back]
    }
    lappend chains [concat $up $out $back [lreverse $down]]
  }
  return $chains
}

# Chains shared out by flop count, at least one for each group that has flops
proc chain_shares {sizes count} {
  set shares [lmap size $sizes {expr {$size > 0 ? 1 : 0}}]
  set given [tcl::mathop::+ {*}$shares]
  if {$count < $given} {
    error "$count scan chains for $given groups of flops"
  }
  for {} {$given < $count} {incr given} {
    set worst 0
    set worst_load -1.0
    for {set index 0} {$index < [llength $sizes]} {incr index} {
      set share [lindex $shares $index]
      if {$share > 0 && double([lindex $sizes $index]) / $share > $worst_load} {
        set worst $index
        set worst_load [expr {double([lindex $sizes $index]) / $share}]
      }
    }
    lset shares $worst [expr {[lindex $shares $worst] + 1}]
  }
  return $shares
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the top's scan outputs low; their tie cells and buffers go.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne "" && [regexp {^(TIE|BUF|HB|INV)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    remove_dead_driver $input
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
lassign [partition_row_box] row_left row_bottom row_right row_top

# Scan flops by clock domain
set claimed [dict create]
set plan {}
foreach {clock low high} $::env(TOP_SCAN_CHAINS) {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[dict exists $claimed $inst]} {
        error "[$inst getName] is clocked by [dict get $claimed $inst] and $clock"
      }
      dict set claimed $inst $clock
      lappend flops $inst
    }
  }
  lappend plan $clock $low $high $flops
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $claimed $inst]} {
    error "[$inst getName] is in none of the clock domains of TOP_SCAN_CHAINS"
  }
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set longest 0
foreach {clock low high flops} $plan {
  # west end and north strip west of the middle, hub, east end and the rest
  set west_ends {}
  set west_north {}
  set hub {}
  set east_ends {}
  set east_north {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$y >= $row_top} {
      if {$x < $middle} { lappend west_north $inst } else { lappend east_north $inst }
    } elseif {$y >= $row_bottom && $x < $row_left} {
      lappend west_ends $inst
    } elseif {$y >= $row_bottom && $x >= $row_right} {
      lappend east_ends $inst
    } else {
      lappend hub $inst
    }
  }
  set sizes [list [expr {[llength $west_ends] + [llength $west_north]}] [llength $hub] \
    [expr {[llength $east_ends] + [llength $east_north]}]]
  lassign [chain_shares $sizes [expr {$high - $low + 1}]] west_count hub_count east_count
  set chains [concat \
    [outer_chains $west_ends $west_north $west_count west] \
    [hub_chains $hub $hub_count] \
    [lreverse [outer_chains $east_ends $east_north $east_count east]]]

  set bit $low
  foreach chain $chains {
    # Never end a chain on a synchronizer's first stage.
    if {[regexp {\.meta\M} [[lindex $chain end] getName]]} {
      set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }

    set previous [port_net $block "scan_in\[$bit\]"]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
    }
    set port [$block findBTerm "scan_out\[$bit\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      remove_dead_driver $old
    }
    $port connect $previous

    set line [format "scan %2d %-9s %4d flops, from %s to %s" $bit $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts $line
    puts $report $line
    set longest [expr {max($longest, [llength $chain])}]
    incr bit
  }
}
puts $report "longest chain $longest flops"
close $report
puts "Longest scan chain: $longest flops"
