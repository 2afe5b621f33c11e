# Hold cells of the top by port class, and what each input class's hold need is made of

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
set database [dict get {cts 4_cts grt 5_1_grt final 6_final} $stage]
load_design $database.odb $database.sdc
set_propagated_clock [all_clocks]

proc annotate {stage} {
  switch $stage {
    cts {
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    grt {
      estimate_parasitics -global_routing
    }
    final {
      foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
      }
    }
  }
}

# Port budgets follow this stage's tree, as in the flow and at sign-off
annotate $stage
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
annotate $stage

# Port classes, first match wins
set port_classes {
  enqueue       {enq_*}
  occupancy     {occ0_* occ1_*}
  "grant ready" {gnt0_ready gnt1_ready}
  ring          {ring_in_*}
  "scan, test"  {scan_in* scan_en test_mode}
  bus           {thru_in*}
}
set classes [concat [dict keys $port_classes] {"partition outputs" others untimed}]
set input_classes [dict keys $port_classes]

set block [ord::get_db_block]

proc port_class {name} {
  foreach {class patterns} $::port_classes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  return others
}

# Class of a path by its startpoint: a top port, a partition's output or a
# top register. The bus's second stage is fed by the first, so it counts
# with the bus.
proc path_class {path} {
  set start [get_property $path startpoint]
  set name [get_full_name $start]
  if {[get_property $start is_port]} {
    return [port_class $name]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$start instance]]]
  if {[[$inst getMaster] isBlock]} {
    return "partition outputs"
  }
  if {[string match u_thru_north.* $name]} {
    return bus
  }
  return others
}

# Hold cells, by the prefix that repair_timing -hold gives them
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_cells $inst
  }
}
if {![llength $hold_cells]} {
  error "no cell named hold<N> in $database"
}

# Each hold cell counts with the worst hold path through it, by the class
# of its start and the kind of its end: a register's data or scan input,
# or a partition's pin
set ends {data scan partition}
set counts [dict create]
set areas [dict create]
foreach class $classes {
  foreach key [concat cells $ends [list $class]] {
    dict set counts $class|$key 0
  }
  dict set areas $class 0.0
}
set sizes {}
set dbu [$block getDbUnitsPerMicron]
foreach inst $hold_cells {
  set name [$inst getName]
  set master [$inst getMaster]
  set path [lindex [find_timing_paths -through [get_pins $name/A] -path_delay min] 0]
  if {$path eq ""} {
    set class untimed
    set end data
  } else {
    set class [path_class $path]
    set endpoint [get_property $path endpoint]
    if {[get_property [$endpoint instance] is_macro]} {
      set end partition
    } elseif {[get_property $endpoint lib_pin_name] eq "SI"} {
      set end scan
    } else {
      set end data
    }
  }
  regsub {_ASAP7_75t_\w+$} [$master getName] "" size
  lappend sizes $size
  dict incr counts $class|cells
  dict incr counts $class|$end
  dict incr counts $class|$size
  dict set areas $class [expr {[dict get $areas $class] \
    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set sizes [lsort -unique $sizes]

proc count {class key} {
  expr {[dict exists $::counts $class|$key] ? [dict get $::counts $class|$key] : 0}
}

set out [open $::env(REPORT_FILE).tmp w]
puts $out "Hold cells of csch_top at stage $stage"
puts $out ""
puts $out "Each cell counts with the worst hold path through it, by its start and by its end."
puts $out ""
puts $out [format "%-18s %6s %8s %6s %6s %9s  %s" class cells area_um2 data scan partition \
  [join [lmap size $sizes {format %8s $size}] ""]]
foreach class $classes {
  puts $out [format "%-18s %6d %8.2f %6d %6d %9d  %s" $class [count $class cells] [dict get $areas $class] \
    [count $class data] [count $class scan] [count $class partition] \
    [join [lmap size $sizes {format %8d [count $class $size]}] ""]]
}
puts $out [format "%-18s %6d" total [llength $hold_cells]]

# Hold need of each input class at its registers, at each corner. The
# need is what the data must take from the reference register's early
# clock to beat the capture register's late clock, its hold time and the
# uncertainty. The nominal arrivals, without the derates, split the clock
# part into the skew between the two registers and the OCV on their
# paths. The timer gives input paths no credit for the tree that the
# reference and the capture register share, so the OCV falls on the
# whole of both paths.
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Each port's -min input delay and each clock's hold uncertainty, as the
# constraints set them
set min_delay [dict create]
set uncertainty [dict create]
set sdc_copy $::env(REPORT_FILE).sdc
write_sdc $sdc_copy
set file [open $sdc_copy]
foreach line [split [read $file] \n] {
  if {[regexp {^set_input_delay ([-0-9.]+) .*-min.*\[get_ports \{?(.+?)\}?\]$} $line -> value port]} {
    dict set min_delay $port $value
  }
  if {[regexp {^set_clock_uncertainty -hold ([-0-9.]+) (\S+)$} $line -> value clock]} {
    dict set uncertainty $clock $value
  }
}
close $file
file delete $sdc_copy

set references [dict create]
foreach {clock variable} {core_clk core ring_clk ring} {
  set options [set ::$variable]
  set at [lsearch $options -reference_pin]
  if {$at < 0} {
    error "the input delays of $clock have no reference pin"
  }
  dict set references $clock [lindex $options [expr {$at + 1}]]
}

set facts {}
set clock_pins [dict create]
foreach class $input_classes {
  set ports [get_ports [dict get $port_classes $class]]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -from $ports -path_delay min -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set clock [get_full_name [get_property $path startpoint_clock]]
      set reference [dict get $references $clock]
      set capture [get_property $path endpoint_clock_pin]
      if {[get_property [$capture instance] is_macro]} {
        continue
      }
      set hold_delay 0.0
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$previous ne "" && [regexp {^hold\d+/Y$} [get_full_name $pin]]} {
          set hold_delay [expr {$hold_delay + [get_property $point arrival] - $previous}]
        }
        set previous [get_property $point arrival]
      }
      lassign [rise_arrival $reference $corner] reference_early
      lassign [rise_arrival $capture $corner] - capture_late
      set port [get_full_name $start]
      lappend facts [dict create class $class corner $corner clock $clock \
        reference $reference capture $capture \
        reference_early $reference_early capture_late $capture_late \
        arrival [get_property $path arrival] required [get_property $path required] \
        slack [get_property $path slack] hold_delay $hold_delay \
        min_delay [expr {[dict exists $min_delay $port] ? [dict get $min_delay $port] : "nan"}]]
      dict set clock_pins $reference 1
      dict set clock_pins $capture 1
    }
  }
}

# Nominal arrivals: the derates off
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set nominal [dict create]
foreach corner {slow fast} {
  foreach pin [dict keys $clock_pins] {
    dict set nominal $corner,[get_full_name $pin] [lindex [rise_arrival $pin $corner] 1]
  }
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : "nan"}
}

puts $out ""
puts $out "Hold need of the input classes, mean over each class's registers, in ps"
puts $out ""
puts $out "reference  the input delays' reference register, at the mean clock arrival"
puts $out "skew       capture register's nominal clock arrival less the reference's"
puts $out "ocv        the derates on both clock paths, early on the reference, late on the capture"
puts $out "unc        hold uncertainty"
puts $out "hold       the register's hold time, with any credit for a shared tree"
puts $out "min        the -min input delay"
puts $out "need       skew + ocv + unc + hold - min, the least data delay from the port"
puts $out "path       data delay from the port without the hold cells' own delay"
puts $out "cells      the hold cells' delay on the path"
puts $out ""
foreach {clock variable} {core_clk core ring_clk ring} {
  puts $out "reference of $clock: [get_full_name [dict get $references $clock]]"
}
puts $out ""
puts $out [format "%-12s %-5s %5s %6s %6s %5s %6s %5s %6s %6s %6s %6s %6s" \
  class corner regs skew ocv unc hold min need max_need path cells slack]
foreach class $input_classes {
  foreach corner {slow fast} {
    set rows [lmap fact $facts {
      expr {[dict get $fact class] eq $class && [dict get $fact corner] eq $corner ? $fact : [continue]}
    }]
    if {![llength $rows]} {
      continue
    }
    set columns [dict create]
    foreach fact $rows {
      set reference_nominal [dict get $nominal $corner,[get_full_name [dict get $fact reference]]]
      set capture_nominal [dict get $nominal $corner,[get_full_name [dict get $fact capture]]]
      set clock_part [expr {[dict get $fact capture_late] - [dict get $fact reference_early]}]
      set skew [expr {$capture_nominal - $reference_nominal}]
      set ocv [expr {$clock_part - $skew}]
      set unc [dict get $uncertainty [dict get $fact clock]]
      set need [expr {[dict get $fact required] - [dict get $fact reference_early]}]
      set hold [expr {$need - $clock_part - $unc}]
      set path_delay [expr {[dict get $fact arrival] - [dict get $fact reference_early] \
        - [dict get $fact min_delay] - [dict get $fact hold_delay]}]
      foreach {key value} [list skew $skew ocv $ocv unc $unc hold $hold min [dict get $fact min_delay] \
          need [expr {$need - [dict get $fact min_delay]}] path $path_delay \
          cells [dict get $fact hold_delay] slack [dict get $fact slack]] {
        dict lappend columns $key $value
      }
    }
    puts $out [format "%-12s %-5s %5d %6.1f %6.1f %5.1f %6.1f %5.1f %6.1f %6.1f %6.1f %6.1f %6.1f" \
      [string map {" " _} $class] $corner [llength $rows] \
      [mean [dict get $columns skew]] [mean [dict get $columns ocv]] [mean [dict get $columns unc]] \
      [mean [dict get $columns hold]] [mean [dict get $columns min]] [mean [dict get $columns need]] \
      [tcl::mathfunc::max {*}[dict get $columns need]] [mean [dict get $columns path]] \
      [mean [dict get $columns cells]] [tcl::mathfunc::min {*}[dict get $columns slack]]]
  }
}
close $out
file rename -force $::env(REPORT_FILE).tmp $::env(REPORT_FILE)
