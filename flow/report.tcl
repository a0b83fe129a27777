set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

read_libraries
read_db $::env(FLOW_IN)
read_constraints
set_wire_values
estimate_parasitics -placement

set out $::env(FLOW_OUT)
set stage $::env(FLOW_STAGE)

# PATHS
# Setup at SS and hold at FF, each with the SDC's derates and uncertainty.
report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out/$stage.setup.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.electrical.rpt

# CONGESTION
# A global route of this session alone, whose report lists each gcell edge over
# its capacity; the database is not written back.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $out/$stage.congestion.rpt
set report [open $out/$stage.congestion.rpt]
set overflow_edges [regexp -all {capacity:\d+ usage:\d+} [read $report]]
close $report

# COUNTS
# Taps and endcaps are no logic, so they are left out of the cell count.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[regexp {^(SDF|DFF)} $name]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# SUMMARY
set summary [open $out/$stage.summary w]
puts $summary [format "stage %s" $stage]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner ss]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner ss]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min -corner ff]]
puts $summary [format "cells %d" $cells]
puts $summary [format "flops %d" $flops]
puts $summary [format "macros %d" $macros]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "utilisation_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "overflow_edges %d" $overflow_edges]
close $summary
