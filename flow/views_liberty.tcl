set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/views_common.tcl

# ONE CORNER
# Only the corner of this view is loaded. With both, the fast view takes the
# slow corner's clock to output.
read_corner_libraries $::env(VIEWS_CORNER)
read_db $::env(VIEWS_IN)

# CONSTRAINTS AND PARASITICS
# The constraints are the functional ones without input drivers, which the
# model would otherwise count into every arc from the clock port. They are read
# as sign-off reads them, between two reads of the parasitics: the reference
# register is then chosen on the extracted tree, and the loads are timed right.
set ::clock_tree_built 1
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# MODEL
set model $::env(VIEWS_OUT)
write_timing_model -library_name beam_decoder_$::env(VIEWS_CORNER) -cell_name beam_decoder $model.raw

# CLOCK LATENCY
# The port budgets count from the clock at the register nearest the mean
# arrival. The model's clock tree paths span the SRAM clock pins too, so the
# library's comment states that register's early and late latency from the
# clock pin. The drivers come back for it, since an ideal edge at the pin makes
# the tree's first stage 7 ps faster at SS, and their own delay is taken off as
# the rise they cause at the pin's first load.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set load($clock) [lindex [get_pins -of_objects [get_nets -of_objects $port]] 0]
  set ideal($clock) [list [get_property $load($clock) arrival_min_rise] [get_property $load($clock) arrival_max_rise]]
}
read_sdc $::env(VIEWS_DRIVERS)
set latencies {}
foreach clock $clocks {
  set register [lindex [at_mean_arrival $clock] 3]
  lassign $ideal($clock) load_early load_late
  set early [expr {[get_property $register arrival_min_rise] - [get_property $load($clock) arrival_min_rise] + $load_early}]
  set late [expr {[get_property $register arrival_max_rise] - [get_property $load($clock) arrival_max_rise] + $load_late}]
  lappend latencies [format "%s %.1f to %.1f ps" $clock $early $late]
}
set comment "Port budgets count from the clock at the register nearest the mean arrival,\
  early to late from the clock pin driven as in the block's constraints: [join $latencies {, }]."

# HEADER AND COMMENT
# The tool's header line is left out, so that rebuilt views compare equal.
set input [open $model.raw]
set text [read $input]
close $input
file delete $model.raw
if {![regsub {^/\*[^\n]*\*/\n} $text "" text] || ![regsub {\n  comment : "";\n} $text "\n  comment : \"$comment\";\n" text]} {
  error "views_liberty: the model has no header line or no empty comment"
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "views_liberty: $comment"
