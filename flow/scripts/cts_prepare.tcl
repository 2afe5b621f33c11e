# Clock tree preparation

# The tree builder would put the SRAMs on a tree of their own, balanced
# apart from the registers, which costs hold buffers at every macro input.
# Their clock pins come off the clock net here and join the register tree
# once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      lappend ::sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# The platform prices clock wires at 51 ohm/um; the tree is routed on M4 to
# M6, and M5 has about 19.
set_wire_rc -clock -layer M5
