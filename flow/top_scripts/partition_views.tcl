# Abstract and timing view of a routed partition, one corner a session. With
# several corners loaded, every view would get the slow clock to output.

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The clock port's driving cell would be counted into every arc of the
# model (about 25 ps), so the SDC is read without set_driving_cell.
set source [open $::env(VIEW_SDC)]
set constraints [open $views/${design}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# Port budgets count from the built tree. The ports' loads in the SDC are
# timed only once the parasitics are read again.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $views/${design}_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The top's own tree supplies the source latency; the partition's own tree
# stays in the model as its clock tree path.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The model's clock tree path runs to the partition's latest register, but
# paths across the boundary start and end at its port registers, which sit
# near its mean arrival. Their mean insertion goes beside the model, so that
# the top can clock them with its own registers.
proc is_register {inst} {
  return [regexp {^S?DF} [[$inst getMaster] getName]]
}
proc is_gate {inst} {
  return [expr {![[$inst getMaster] isBlock] && ![regexp {^(S?DF|ICG|TAP|FILL|DECAP)} [[$inst getMaster] getName]]}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Registers that an input reaches, or that drive an output, through the
# port and hold buffers and the few gates between. The scan enable, held
# in functional mode, would reach every flop.
set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} {
    continue
  }
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set nets [lsort -unique $nets]
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inward [expr {[$bterm getIoType] eq "INPUT"}]
        if {$inward != [$iterm isInputSignal]} {
          continue
        }
        if {[is_register $inst]} {
          dict set port_registers [$inst getName] 1
        } elseif {[is_gate $inst] && $inward} {
          set following [output_net $inst]
          if {$following ne "NULL"} {
            lappend next $following
          }
        } elseif {[is_gate $inst]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
}
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || ![dict exists $port_registers [$inst getName]]} {
    continue
  }
  with_output_to_variable text {report_arrival $pin}
  if {[regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend arrivals [expr {($early + $late) / 2}]
  }
}
if {[llength $arrivals] == 0} {
  error "no port register of $design has a clock arrival"
}
set insertion [open $views/${design}_$corner.insertion w]
puts $insertion [format "port_registers %d %.1f" [llength $arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $insertion
# Every layer in use is blocked over the whole partition, so that the top
# routes over it on M7 only. That also shuts the pins in, so a script opens
# a window to each of them afterwards, in which the real shapes of the
# second abstract stay blocked.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/${design}_blocked.lef
  write_abstract_lef -edge_detail 1.0 -bloat_factor 0 $views/${design}_edge.lef
}
