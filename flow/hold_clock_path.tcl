# The worst hold path at FF to one pin of a routed layout, with both clock
# paths written out cell by cell, so that the clock tree's levels on each
# side can be compared between layouts (runs/grade_1333_layout.rst).
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/views_common.tcl
read_corner_libraries ff
read_layouts
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set pin [get_pins $::env(HOLD_PIN)]
if {[llength $pin] != 1} { error "hold_clock_path: no single pin $::env(HOLD_PIN)" }
report_checks -path_delay min -to $pin -format full_clock_expanded -digits 2 -fields {fanout cap slew}
