# Load check of one level's hand-off views in a fresh session: the abstract
# beside the platform's LEF, the timing model of every corner, the netlist
# with each corner's SPEF, and the constraints of one mode. The port lists
# of abstract, models and netlist must agree.

set design $::env(HANDOFF_LEVEL)
set dir $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set mode $::env(HANDOFF_MODE)

proc fail {message} {
  puts "handoff check: $message"
  exit 1
}

# Abstracts
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_lef $dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$dir/$design.lef holds no macro $design"
}
set lef_ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    lappend lef_ports [list [$mterm getName] [string tolower [$mterm getIoType]]]
  }
}
set lef_ports [lsort $lef_ports]

# Timing models, one library each
foreach corner $corners {
  read_liberty $dir/${design}_$corner.lib
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    fail "${design}_$corner.lib holds no cell $design"
  }
  set lib_ports {}
  foreach pin [get_lib_pins -of_objects $cell] {
    lappend lib_ports [list [get_name $pin] [get_property $pin direction]]
  }
  if {[lsort $lib_ports] ne $lef_ports} {
    fail "ports of ${design}_$corner.lib and $design.lef differ"
  }
}

# Netlist, linked against the cells' and the lower levels' views
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $dir/$design.v
link_design $design
set net_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend net_ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
  }
}
if {[lsort $net_ports] ne $lef_ports} {
  fail "ports of $design.v and $design.lef differ"
}

# Parasitics and constraints
foreach corner $corners {
  read_spef $dir/${design}_$corner.spef
  with_output_to_variable annotation {report_parasitic_annotation}
  puts "$design ${corner}.spef: [string trim $annotation]"
}
read_sdc $dir/$design.$mode.sdc
set_propagated_clock [all_clocks]
puts "$design $mode: [llength [all_clocks]] clocks, [llength $lef_ports] signal ports agree"
report_checks -path_delay max -format summary
