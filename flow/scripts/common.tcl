# Procedures shared by the floorplan and placement hooks

proc scan_excluded {inst} {
  set pattern $::env(SCAN_EXCLUDE)
  return [expr {$pattern ne "" && [regexp -- $pattern [$inst getName]]}]
}

# The scan flop that replaces a flop, of the same edge, drive and threshold
proc scan_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN?x(\d+)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    if {[string match DFF* $name] && ![scan_excluded $inst]} {
      error "[$inst getName] ($name) has no scan twin and is not excluded by SCAN_EXCLUDE"
    }
    return ""
  }
  if {[scan_excluded $inst]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  return $twin
}

# Core span between the macro columns and their row halos, in microns
proc logic_column {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set left [$core xMin]
  set right [$core xMax]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
      set left [expr {max($left, [$box xMax] + $halo)}]
    } else {
      set right [expr {min($right, [$box xMin] - $halo)}]
    }
  }
  return [list [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
}

# Combinational cells within ECO_ROOM_DEPTH logic levels after the registers
# named in ECO_ROOM_REGISTERS, where the planned ECO changes the logic
proc eco_cone {} {
  set block [ord::get_db_block]
  set front {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(S?DF|ICG)} $master] && [regexp -- $::env(ECO_ROOM_REGISTERS) [$inst getName]]} {
      lappend front $inst
    }
  }
  if {$front eq ""} {
    error "no register matches ECO_ROOM_REGISTERS ($::env(ECO_ROOM_REGISTERS))"
  }
  set cone [dict create]
  for {set depth 0} {$depth < $::env(ECO_ROOM_DEPTH) && [llength $front]} {incr depth} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          set master [$cell getMaster]
          if {[$master isBlock] || [regexp {^(S?DF|ICG|TAP)} [$master getName]]} {
            continue
          }
          if {![dict exists $cone $cell]} {
            dict set cone $cell 1
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $cone]
}

# Scan enable tree from the port down to every scan flop and clock gate:
# buffer count, largest fanout, and the flops and gates that it reaches
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set buffers 0
  set fanout 0
  set reached [dict create SDF 0 ICG 0]
  set front [list [[$block findBTerm scan_en] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        incr buffers
        lappend front [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|ICG)} $master kind] && [[$iterm getMTerm] getName] eq "SE"} {
        dict incr reached $kind
      }
    }
    set fanout [expr {max($fanout, $sinks)}]
  }
  return [dict create buffers $buffers fanout $fanout flops [dict get $reached SDF] gates [dict get $reached ICG]]
}
