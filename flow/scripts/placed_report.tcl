# Placement report: area, cells, thresholds, timing at both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# cell area and counts; taps and spares are counted apart
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 slvt 0 taps 0 spares 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spares
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[regexp {^(S?DF)} $name]} {
    dict incr counts flops
  }
  if {[string match SDF* $name]} {
    dict incr counts scan_flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set out [open $::env(REPORT_FILE).tmp w]
puts $out "Placement of $::env(DESIGN_NAME)"
puts $out ""
puts $out [format "die_um            %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $out [format "core_um           %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $out [format "cell_area_um2     %.1f" $cell_area]
puts $out [format "macro_area_um2    %.1f" $macro_area]
puts $out [format "utilization_pct   %.2f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
dict for {key value} $counts {
  puts $out [format "%-17s %d" $key $value]
}
puts $out [format "slvt_pct          %.2f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# scan enable tree, down to every scan flop and clock gate
source $::env(FLOW_SCRIPTS)/common.tcl
set scan_enable [scan_enable_tree]
puts $out "scan_en_buffers   [dict get $scan_enable buffers]"
puts $out "scan_en_fanout    [dict get $scan_enable fanout]"
puts $out "scan_en_flops     [dict get $scan_enable flops] of [dict get $counts scan_flops]"
puts $out "scan_en_gates     [dict get $scan_enable gates] of [dict get $counts clock_gates]"

# free room beside the logic of the planned ECO
set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set cone [dict create]
foreach inst [eco_cone] {
  dict set cone $inst 1
}
set gaps [dict create]
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i-1] left_x0 left_x1 left
    lassign [lindex $cells $i] right_x0 right_x1 right
    if {$right_x0 > $left_x1 && ([dict exists $cone $left] || [dict exists $cone $right])} {
      dict set gaps "$y $left_x1" [expr {$right_x0 - $left_x1}]
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set room 0.0
foreach width [dict values $gaps] {
  set room [expr {$room + double($width) * $row_height}]
}
puts $out "eco_cells         [dict size $cone]"
set starts {}
foreach inst [$block getInsts] {
  if {[regexp {^S?DF} [[$inst getMaster] getName]] && [regexp -- $::env(ECO_ROOM_REGISTERS) [$inst getName]]} {
    lappend starts [sta::find_instance [$inst getName]]
  }
}
set path [lindex [find_timing_paths -path_delay max -from $starts] 0]
puts $out [format "eco_path_wns_ps   %.1f" [get_property $path slack]]
puts $out [format "eco_room_um2      %.1f" [expr {$room / $dbu / $dbu}]]

# timing, with the derates and uncertainty of the SDC
foreach {key check} {setup_wns_ps worst_slack_cmd setup_tns_ps total_negative_slack_cmd} {
  puts $out [format "%-17s %.1f" $key [expr {[sta::$check max] * 1e12}]]
}
foreach {key check} {hold_wns_ps worst_slack_cmd hold_tns_ps total_negative_slack_cmd} {
  puts $out [format "%-17s %.1f" $key [expr {[sta::$check min] * 1e12}]]
}

# clock gate enables, timed as setup checks of the gates
set gates [get_cells -filter "ref_name =~ ICG*" *]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
set path [lindex [find_timing_paths -path_delay max -to $enables] 0]
puts $out [format "clock_gate_wns_ps %.1f" [get_property $path slack]]

# Static drop, estimated at an input activity of 0.1 with the SRAMs at their
# Liberty power; sign-off takes the workload's activity instead.
set_power_activity -input -activity 0.1
foreach net {VDD VSS} {
  with_output_to_variable text {analyze_power_grid -net $net -corner slow}
  regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> drop
  puts $out [format "ir_drop_%s_pct    %s" [string tolower $net] $drop]
}

# legality: constraints, supplies, placement
set faults {}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set gaps [string trim [sta::redirect_string_end]]
if {[regexp -nocase {warning} $gaps]} {
  lappend faults "constraints leave gaps: [join [split $gaps \n] {; }]"
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts $out "floating_supply   $floating"
if {$floating} {
  lappend faults "$floating supply pins unconnected"
}
if {[dict get $scan_enable flops] != [dict get $counts scan_flops] || [dict get $scan_enable gates] != [dict get $counts clock_gates]} {
  lappend faults "scan_en misses some scan flops or clock gates"
}
set slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  lappend faults [format "SLVT share %.1f%% over %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement is illegal: $message"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && (![$inst isFixed] || ![$die contains [[$inst getBBox] getBox]])} {
    lappend faults "macro [$inst getName] is not fixed inside the die"
  }
}
puts $out "faults            [llength $faults]"
foreach fault $faults {
  puts $out "  $fault"
}
close $out

# worst paths
set paths $::env(REPORT_FILE).paths
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $paths
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
file rename -force $::env(REPORT_FILE).tmp $::env(REPORT_FILE)
if {[llength $faults]} {
  error "placement of $::env(DESIGN_NAME) has faults: [join $faults {; }]"
}
