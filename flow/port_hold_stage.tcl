# Hold at FF on the score stream's input ports into the loader, as the route
# stage's repair sees it and as sign-off sees it, on a layout after the clock
# tree. Used to find why the grade spends more hold buffers on these ports than
# release 1.1. PORT_HOLD_ORDER is
#   flow:    both corners loaded, constraints read before any parasitics, as
#            the route stage reads them, then global routing and its estimate;
#   signoff: the FF corner alone, constraints read after the estimate, so that
#            the port budgets' reference register is chosen on the estimated tree.
# Writes the reference register of clk_core, its early clock arrival at FF,
# and the worst hold slack of each port-to-loader path, to PORT_HOLD_OUT.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/views_common.tcl

set order $::env(PORT_HOLD_ORDER)
if {$order ni {flow signoff}} { error "port_hold_stage: PORT_HOLD_ORDER is flow or signoff, not $order" }
if {$order eq "flow"} { read_libraries } else { read_corner_libraries ff }
read_db $::env(PORT_HOLD_IN)
set ::clock_tree_built 1

proc read_port_constraints {} {
  read_sdc $::env(PORT_HOLD_SDC)
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set ::reference_pin [lindex [at_mean_arrival clk_core] 3]
}

if {$order eq "flow"} { read_port_constraints }
set_wire_values
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2-M7 0.25
global_route
estimate_parasitics -global_routing
if {$order eq "signoff"} { read_port_constraints }

set corner_options [expr {$order eq "flow" ? {-corner ff} : {}}]
set out [open $::env(PORT_HOLD_OUT) w]
set pin [get_pins $::reference_pin]
puts $out [format "reference,%s,%.2f" [get_full_name $pin] [expr {[get_property $pin arrival_min_rise]}]]
foreach port [get_ports {sc_data[*] sc_tag[*] sc_start sc_slot sc_first sc_last sc_head sc_tail}] {
  set paths [find_timing_paths -path_delay min -from $port {*}$corner_options -group_path_count 100 -endpoint_path_count 1]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![string match u_loader.* $endpoint]} continue
    puts $out [format "%s,%s,%.2f" [get_full_name $port] $endpoint [expr {[get_property $path slack]}]]
  }
}
close $out
