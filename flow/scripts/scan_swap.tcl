# Scan flop swap

source $::env(FLOW_SCRIPTS)/common.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }

  set name [$inst getName]
  set suffix [lindex [split [[$inst getMaster] getName] _] end]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      # The scan flops have QN only: an inverter restores Q.
      set inverter [odb::dbInst_create $block \
        [[ord::get_db] findMaster INVx2_ASAP7_75t_$suffix] ${name}_q_inverter]
      set inverted [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $inverted
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $net
    } else {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops replaced, [llength $kept] kept ([join $kept {, }])"
