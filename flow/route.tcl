set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

read_libraries
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_wire_values
set_wire_rc -clock -layer M5
set out $::env(FLOW_OUT)

# GLOBAL ROUTE
# Signals stay on M2 to M7 and reach the cells' M1 pins from M2.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
flow_hook route_estimate
global_route -start_incremental
repair_design
repair_timing -setup {*}$repair_setup_options
repair_timing -hold -hold_margin 10
flow_hook route_repair
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion.rpt
check_placement

save_stage global_route

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $out/antenna.rpt

save_stage route
