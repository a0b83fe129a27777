set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

read_libraries
read_db $::env(FLOW_IN)
read_constraints
set_dont_use $dont_use
set_wire_values
set_global_routing_layer_adjustment M2-M7 0.25

# LIST ORDER
# The survivor list and its shadow get no fence. Their shifts into each other
# order the banks along the die on their own, while a fence cost 40% more wire,
# a congested M6 and 30 ps of slack. The floorplan check holds the bank order.

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
flow_hook place_global

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
detailed_placement

# TIMING REPAIR
# Setup only: hold is repaired once the clock tree stands.
estimate_parasitics -placement
repair_timing -setup {*}$repair_setup_options
flow_hook place_repair
detailed_placement
optimize_mirroring
check_placement

save_stage place
