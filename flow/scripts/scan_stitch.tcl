# Scan chains stitched by location

set block [ord::get_db_block]

# Clock root of a net: the port behind its clock gates and buffers, with
# the edge that reaches the flop
proc clock_root {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list undriven $inverted]
    }
    set master [[$driver getMaster] getName]
    switch -regexp -- $master {
      {^ICG} {set input CLK}
      {^(BUF|HB)} {set input A}
      {^(INV|CKINV)} {set input A; set inverted [expr {!$inverted}]}
      default {return [list [$driver getName] $inverted]}
    }
    set net [[$driver findITerm $input] getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $inverted]
}

proc ensure_net {block iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# Removes the tie cells and buffers that drove a scan output in the RTL
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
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

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inverted
  set falling [expr {($edge eq "L") != $inverted}]
  dict lappend domains "$root [expr {$falling ? "fall" : "rise"}]" $inst
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
set chain_count [llength $ports]
if {$chain_count != $::env(SCAN_CHAINS)} {
  error "the netlist has $chain_count scan inputs, SCAN_CHAINS asks for $::env(SCAN_CHAINS)"
}
if {$chain_count < [dict size $domains]} {
  error "[dict size $domains] clock domains need more than the $chain_count scan ports"
}

# Chains are shared out between domains by flop count, at least one each.
set flop_count 0
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
}
set shares [dict create]
set given 0
dict for {domain flops} $domains {
  set share [expr {max(1, int($chain_count * [llength $flops] / $flop_count))}]
  dict set shares $domain $share
  incr given $share
}
while {$given < $chain_count} {
  set worst ""
  dict for {domain flops} $domains {
    set load [expr {double([llength $flops]) / [dict get $shares $domain]}]
    if {$worst eq "" || $load > $worst_load} {
      set worst $domain
      set worst_load $load
    }
  }
  dict incr shares $worst
  incr given
}

# Each chain takes a vertical strip: up its west half, down its east half,
# so that both ends sit near the south edge where the scan ports are.
proc west_to_east {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc south_to_north {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}
set chains {}
dict for {domain flops} $domains {
  set strips [dict get $shares $domain]
  set flops [lsort -command west_to_east $flops]
  set count [llength $flops]
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $flops [expr {$s * $count / $strips}] [expr {($s + 1) * $count / $strips - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -command south_to_north [lrange $strip 0 $half-1]]
    set down [lsort -decreasing -command south_to_north [lrange $strip $half end]]
    lappend chains [list $domain [concat $up $down]]
  }
}

set longest 0
foreach chain $chains index [lsort -integer [lmap port $ports {regsub {.*\[(\d+)\]} $port {\1}}]] {
  lassign $chain domain flops
  set previous [ensure_net $block [$block findBTerm "scan_in\[$index\]"] "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [ensure_net $block [$flop findITerm QN] "[$flop getName]_scan"]
  }

  set output [$block findBTerm "scan_out\[$index\]"]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    remove_dead_driver $old
  }
  $output connect $previous
  set longest [expr {max($longest, [llength $flops])}]
  puts "Scan chain $index: [llength $flops] flops, [lindex $domain 0] [lindex $domain 1]"
}

if {$longest > $::env(SCAN_MAX_LENGTH)} {
  puts "Warning: longest scan chain has $longest flops, over SCAN_MAX_LENGTH $::env(SCAN_MAX_LENGTH)"
}
