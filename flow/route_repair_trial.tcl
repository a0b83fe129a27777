# The route stage's repair on global routes, stopped before detailed routing,
# to count the hold buffers that it puts behind the score stream's input ports.
# Used to find why the grade spends more hold buffers on these ports than
# release 1.1. ROUTE_TRIAL_BUDGETS is
#   flow:     the constraints read as the route stage reads them, before any
#             parasitics, so that the port budgets' reference register is
#             chosen on a tree without wires;
#   estimate: the constraints read again after the estimate of the global
#             routes, so that the reference register is chosen on the
#             estimated tree, as sign-off chooses it on the extracted one.
# Writes the reference register of clk_core in the functional mode, its early
# and late clock arrival over both corners, and the hold buffers behind the ports, to
# ROUTE_TRIAL_OUT.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set budgets $::env(ROUTE_TRIAL_BUDGETS)
if {$budgets ni {flow estimate}} {
  error "route_repair_trial: ROUTE_TRIAL_BUDGETS is flow or estimate, not $budgets"
}

proc is_hold_buffer {inst} { regexp {(^|/|\.)hold[0-9]+$} [$inst getName] }
proc is_input_buffer {inst} { regexp {^input[0-9]+$} [$inst getName] }

# Hold buffers in the fanout of a net, through input and hold buffers.
proc hold_buffers_behind {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set hold [is_hold_buffer $inst]
    if {!$hold && ![is_input_buffer $inst]} continue
    incr count $hold
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [hold_buffers_behind [$output getNet]]
      }
    }
  }
  return $count
}

proc reference {} {
  set pin [get_pins [lindex [at_mean_arrival clk_core] 3]]
  list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

read_libraries
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_wire_values
set_wire_rc -clock -layer M5
set chosen [reference]

set_global_routing_layer_adjustment M2-M7 0.25
global_route
estimate_parasitics -global_routing
if {$budgets eq "estimate"} {
  read_constraints
  set chosen [reference]
}
global_route -start_incremental
repair_design
repair_timing -setup {*}$repair_setup_options
repair_timing -hold -hold_margin 10
flow_hook route_repair

set ports 0
set behind 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^sc_(data|tag|start|slot|first|last|head|tail)} [$bterm getName]]} continue
  incr ports
  incr behind [hold_buffers_behind [$bterm getNet]]
}
set all 0
foreach inst [[ord::get_db_block] getInsts] { incr all [is_hold_buffer $inst] }

set out [open $::env(ROUTE_TRIAL_OUT) w]
puts $out "budgets $budgets"
lassign $chosen name early late
puts $out [format "reference %s early %.2f late %.2f ps" $name $early $late]
puts $out "score_ports $ports"
puts $out "hold_buffers_behind_score_ports $behind"
puts $out "hold_buffers_all $all"
close $out
