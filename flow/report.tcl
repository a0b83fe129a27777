set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

read_libraries
read_db $::env(FLOW_IN)

set out $::env(FLOW_OUT)
set stage $::env(FLOW_STAGE)
set routed [expr {$stage in {route final}}]
set ::clock_tree_built [expr {$stage ni {place chains}}]

# CONSTRAINTS
# Names that match nothing and unconstrained endpoints are counted for the
# checks, in each mode with its test inputs held as its constraints hold them.
# Inputs that drive nothing are listed as endpoints too. They carry no path,
# so they are counted apart.
read_constraints
set_wire_values
set modes [expr {[info exists ::shift_scenes] ? {func 0 shift 1} : {func 0}}]
set unconstrained 0
set idle_inputs {}
foreach {mode test} $modes {
  set_mode $mode
  set_case_analysis $test [get_ports {scan_en scan_mode}]
  check_setup -verbose > $out/$stage.check_setup_$mode.rpt
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set report [open $out/$stage.check_setup_$mode.rpt]
  set section ""
  foreach line [split [read $report] \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> - section]} continue
    if {![regexp {^  (\S+)$} $line -> name] || ![string match "unconstrained endpoint*" $section]} continue
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
      dict set idle_inputs $name 1
    } else {
      incr unconstrained
    }
  }
  close $report
}
set_mode func

# PARASITICS
# Routed stages are extracted, the others estimated.
if {$routed} {
  set_wire_rc -clock -layer M5
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$stage.spef
  read_spef $out/$stage.spef
} else {
  if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

# CLOCKS
if {$::clock_tree_built} {
  source $flow_dir/clock_report.tcl
}

# PATHS
# Setup at SS and hold at FF, each with the SDC's derates and uncertainty.
report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out/$stage.setup.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.electrical.rpt
if {[info exists ::shift_scenes]} {
  report_checks -scene ss_shift -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $out/$stage.setup_shift.rpt
  report_checks -scene ff_shift -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out/$stage.hold_shift.rpt
}

# CONGESTION
# Before routing, a global route of this session alone, whose report lists each
# gcell edge over its capacity; the database is not written back.
if {!$routed} {
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -congestion_report_file $out/$stage.congestion.rpt
  set report [open $out/$stage.congestion.rpt]
  set overflow_edges [regexp -all {capacity:\d+ usage:\d+} [read $report]]
  close $report
}

# COUNTS
# Taps and endcaps are no logic, so they are left out of the cell count, and
# fillers out of the area too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name]} continue
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[regexp {^(SDF|DFF)} $name]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# MACROS, SUPPLIES AND WIRES
# A macro must be placed, lie inside the core and overlap no other. Every cell's
# supply pins must be on a net, and after routing every signal net with two or
# more pins must have wires.
set illegal_macros 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set overlap 0
  foreach other $macro_boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      set overlap 1
    }
  }
  if {![$inst isPlaced] || !$inside || $overlap} {
    puts "illegal macro [$inst getName]"
    incr illegal_macros
  }
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_supplies
    }
  }
}

set unrouted 0
if {$routed} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set congestion [file dirname [file dirname $out]]/route/congestion.rpt
  set overflow_edges 0
  if {[file exists $congestion]} {
    set report [open $congestion]
    set overflow_edges [regexp -all {capacity:\d+ usage:\d+} [read $report]]
    close $report
  }
}

# SUMMARY
set summary [open $out/$stage.summary w]
puts $summary [format "stage %s" $stage]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner ss]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner ss]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min -corner ff]]
if {[info exists ::shift_scenes]} {
  puts $summary [format "setup_wns_shift_ps %.1f" [worst_slack -max -scene ss_shift]]
  puts $summary [format "hold_wns_shift_ps %.1f" [worst_slack -min -scene ff_shift]]
}
puts $summary [format "cells %d" $cells]
puts $summary [format "flops %d" $flops]
puts $summary [format "macros %d" $macros]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "utilisation_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "overflow_edges %d" $overflow_edges]
puts $summary [format "hold_buffers %d" $hold_buffers]
if {$::clock_tree_built} {
  foreach clock {clk_core clk_reg} {
    lassign $clock_figures($clock,SS) latency skew
    puts $summary [format "%s_latency_ss_ps %.1f" $clock $latency]
    puts $summary [format "%s_skew_ss_ps %.1f" $clock $skew]
    puts $summary [format "%s_skew_ff_ps %.1f" $clock [lindex $clock_figures($clock,FF) 1]]
    if {[info exists port_offset($clock,SS)]} {
      puts $summary [format "%s_port_registers_ss_ps %.1f %.1f" $clock {*}$port_offset($clock,SS)]
    }
  }
  foreach corner {SS FF} {
    lassign $sram_lead($corner) count low mean high
    puts $summary [format "sram_lead_%s_ps %.1f %.1f %.1f" [string tolower $corner] $low $mean $high]
  }
}
puts $summary [format "unconstrained_endpoints %d" $unconstrained]
puts $summary [format "unread_inputs %d" [dict size $idle_inputs]]
puts $summary [format "illegal_macros %d" $illegal_macros]
puts $summary [format "unconnected_supply_pins %d" $loose_supplies]
puts $summary [format "unrouted_nets %d" $unrouted]
close $summary
