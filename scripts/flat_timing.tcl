# Flat timing of one mode and corner across the levels of CSCH

set started [clock milliseconds]
set out $::env(FLAT_OUT)
file mkdir $out
set facts [open $out/facts.tsv w]

proc fact {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc name {object} {
  get_full_name $object
}

proc readable {kind file} {
  if {![file readable $file]} {
    error "missing $kind $file"
  }
  return $file
}

# The partition instance that holds a pin, or top
proc holder {pin_name} {
  set head [lindex [split $pin_name /] 0]
  if {[dict exists $::partitions $head]} {
    return $head
  }
  return top
}

# Clock arrival at a register's clock pin, midway between early and late, in ns
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e9 || abs($early) > 1e9} {
    return ""
  }
  ns [sta::time_ui_sta [expr {($late + $early) / 2.0}]]
}

# Does a driver's net reach anything: a load, a port or another level?
# A port's net goes by the port's name.
proc loaded {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {![llength $pin] && [llength [get_ports -quiet $pin_name]] == 1} {
    set net [get_nets -quiet $pin_name]
  } else {
    return 1
  }
  if {[llength $net] != 1 || $net eq "NULL"} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

if {[catch {

  fact session $::env(FLAT_TOP) $::env(FLAT_MODE) $::env(FLAT_CORNER)

  # Libraries and netlists
  foreach file $::env(FLAT_LIBS) {
    read_liberty [readable Liberty $file]
  }
  foreach file $::env(FLAT_NETLISTS) {
    read_verilog [readable netlist $file]
  }
  link_design $::env(FLAT_TOP)

  set partitions {}
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
      dict set partitions [name $cell] [get_property $cell ref_name]
    }
  }
  dict for {instance module} $partitions {
    fact partition $instance $module
  }

  # A cell without a view is unlinked, unless it connects to nothing (taps, fillers)
  set physical 0
  set unlinked {}
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} {
      continue
    }
    set connected 0
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[get_nets -quiet -of_objects $pin] ni {"" NULL}} {
        set connected 1
        break
      }
    }
    if {$connected} {
      lappend unlinked "[name $instance] ([get_property $instance ref_name])"
    } else {
      incr physical
    }
  }
  fact cells [llength [sta::network_leaf_instances]] $physical
  fact unlinked [llength $unlinked] {*}[lrange $unlinked 0 19]

  # Parasitics of each partition copy, then of the top
  set block_spefs $::env(FLAT_BLOCK_SPEFS)
  dict for {instance module} $partitions {
    if {![dict exists $block_spefs $module]} {
      error "no parasitics given for $instance ($module)"
    }
    read_spef -path $instance [readable SPEF [dict get $block_spefs $module]]
  }
  read_spef [readable SPEF $::env(FLAT_SPEF)]

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count found]} {
      set kind $found
      dict set drivers $kind {}
    } elseif {$kind ne "" && [string trim $line] ne ""} {
      dict lappend drivers $kind [string trim $line]
    }
  }
  if {[dict size $drivers] != 2} {
    error "cannot read report_parasitic_annotation"
  }
  dict for {kind pins} $drivers {
    set bare [lmap pin $pins { if {![loaded $pin]} continue; set pin }]
    fact annotation [string map {{ } _} $kind] [llength $pins] [llength $bare] {*}[lrange $bare 0 19]
  }

  # Constraints. The port budgets count from the registers' mean clock
  # arrival, which the SDC's helper gives only once a tree is declared.
  set ::clock_tree_built 1
  cd $::env(FLAT_ROOT)
  read_sdc [readable SDC $::env(FLAT_SDC)]
  cd $out
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # The top's constraints see each partition as a block, so they leave out
  # the derate that the partitions' own give the SRAMs' delays and checks,
  # whose views are typical only. It is set here again for every copy.
  set spread [expr {$::env(FLAT_TYPICAL_DERATE_PCT) / 100.0}]
  foreach cell_name $::env(FLAT_TYPICAL_CELLS) {
    set cells [get_lib_cells -quiet */$cell_name]
    if {[llength $cells]} {
      set_timing_derate -early [expr {1.0 - $spread}] -cell_delay $cells
      set_timing_derate -late [expr {1.0 + $spread}] -cell_delay $cells
      set_timing_derate -early [expr {1.0 + $spread}] -cell_check $cells
      set_timing_derate -late [expr {1.0 + $spread}] -cell_check $cells
    }
  }

  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  set registers [all_registers -clock_pins]
  set unclocked [lmap pin $registers { if {[llength [get_property $pin clocks]]} continue; name $pin }]
  fact registers [llength $registers] [llength $unclocked] {*}[lrange $unclocked 0 19]

  # Worst and total slack
  foreach {side check} {max setup min hold} {
    fact wns $check [ns [sta::worst_slack_cmd $side]]
    fact tns $check [ns [sta::total_negative_slack_cmd $side]]
  }

  # Every endpoint's worst path, grouped by the levels at its two ends
  foreach {side check} {max setup min hold} {
    array unset group
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set slack [$end slack]
      if {abs($slack) > 1e-3} {
        continue
      }
      set to [name [$end pin]]
      set from [name [get_property $end startpoint]]
      set key [list [holder $from] [holder $to]]
      if {![info exists group($key)]} {
        set group($key) [list $slack 0 0 0.0 $from $to]
      }
      lassign $group($key) worst count failing total worst_from worst_to
      incr count
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
      if {$slack < $worst} {
        lassign [list $slack $from $to] worst worst_from worst_to
      }
      set group($key) [list $worst $count $failing $total $worst_from $worst_to]
    }
    foreach key [lsort [array names group]] {
      lassign $group($key) worst count failing total worst_from worst_to
      fact endpoints $check {*}$key [ns $worst] $count $failing [ns $total] $worst_from $worst_to
    }
  }

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $out/setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $out/hold.rpt

  # Paths through each partition's ports, apart from the clock
  set boundary {}
  dict for {instance module} $partitions {
    set ports {input {} output {}}
    foreach pin [get_pins $instance/*] {
      set direction [get_property $pin direction]
      if {$direction ni {input output} || [llength [get_property $pin clocks]]} {
        continue
      }
      dict lappend ports $direction $pin
    }
    dict set boundary $instance $ports
  }
  file delete $out/crossing.rpt
  dict for {instance directions} $boundary {
    dict for {direction pins} $directions {
      if {![llength $pins]} {
        continue
      }
      foreach {side check} {max setup min hold} {
        set worst ""
        foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
          if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
          }
        }
        if {$worst eq "" || abs([$worst slack]) > 1e-3} {
          fact crossing $check $instance $direction none
          continue
        }
        set from [name [get_property $worst startpoint]]
        set to [name [$worst pin]]
        fact crossing $check $instance $direction [ns [$worst slack]] $from $to
        report_checks -path_delay $side -through $pins -format full_clock_expanded \
          -fields {slew cap fanout} -digits 2 >> $out/crossing.rpt
      }
    }
  }

  # Clock arrival at the registers on each side of every port path
  set register_clock {}
  foreach pin $registers {
    set pin_name [name $pin]
    dict set register_clock [string range $pin_name 0 [string last / $pin_name]-1] $pin
  }
  set skew_file [open $out/skew.tsv w]
  puts $skew_file [join {instance port direction inside outside inside_min_ns inside_max_ns
    outside_min_ns outside_max_ns worst_skew_ns launch capture} \t]
  dict for {instance directions} $boundary {
    set sides {inner {} outer {}}
    dict for {direction pins} $directions {
      foreach pin $pins {
        if {$direction eq "input"} {
          set inner [get_fanout -from $pin -flat -endpoints_only]
          set outer [get_fanin -to $pin -flat -startpoints_only]
        } else {
          set inner [get_fanin -to $pin -flat -startpoints_only]
          set outer [get_fanout -from $pin -flat -endpoints_only]
        }
        foreach side {inner outer} {
          set times($side) {}
          foreach end [set $side] {
            set end_name [name $end]
            set cell_name [string range $end_name 0 [string last / $end_name]-1]
            if {![dict exists $register_clock $cell_name]} {
              continue
            }
            if {($side eq "inner") != ([holder $end_name] eq $instance)} {
              continue
            }
            set clock_pin [dict get $register_clock $cell_name]
            set time [arrival $clock_pin]
            if {$time ne ""} {
              dict set times($side) [name $clock_pin] $time
            }
          }
        }
        if {![dict size $times(inner)] || ![dict size $times(outer)]} {
          continue
        }
        foreach side {inner outer} {
          dict set sides $side [dict merge [dict get $sides $side] $times($side)]
        }
        set worst ""
        dict for {inner_pin inner_time} $times(inner) {
          dict for {outer_pin outer_time} $times(outer) {
            if {$direction eq "input"} {
              set pair [list [expr {$inner_time - $outer_time}] $outer_pin $inner_pin]
            } else {
              set pair [list [expr {$outer_time - $inner_time}] $inner_pin $outer_pin]
            }
            if {$worst eq "" || abs([lindex $pair 0]) > abs([lindex $worst 0])} {
              set worst $pair
            }
          }
        }
        set inner_times [dict values $times(inner)]
        set outer_times [dict values $times(outer)]
        puts $skew_file [join [list $instance [name $pin] $direction [llength $inner_times] [llength $outer_times] \
          [tcl::mathfunc::min {*}$inner_times] [tcl::mathfunc::max {*}$inner_times] \
          [tcl::mathfunc::min {*}$outer_times] [tcl::mathfunc::max {*}$outer_times] \
          [format %.6f [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]] \t]
      }
    }
    dict for {side found} $sides {
      set values [dict values $found]
      if {[llength $values]} {
        fact arrival $instance $side [llength $values] [tcl::mathfunc::min {*}$values] \
          [tcl::mathfunc::max {*}$values] [format %.6f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
      }
    }
  }
  close $skew_file

  set peak_kb 0
  set status [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
  close $status
  fact resources [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] [expr {$peak_kb / 1024}]
  fact end

} message]} {
  fact error [string map {\n { }} $message]
  close $facts
  exit 1
}

close $facts
exit 0
