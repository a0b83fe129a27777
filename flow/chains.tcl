set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

read_libraries
read_db $::env(FLOW_IN)
read_constraints
set_dont_use $dont_use
set_wire_values

# STITCH
source $flow_dir/scan_trace.tcl
source $flow_dir/scan_chains.tcl

# PORT BUFFERS
# A delay cell at each scan input: the port's hold counts from the mean clock
# arrival, and the first flop of a chain can sit on a late leaf.
for {set chain 0} {$chain < $chains} {incr chain} {
  insert_buffer -net "scan_in\[$chain\]" -buffer_cell HB1xp67_ASAP7_75t_L \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain
}
detailed_placement

# REPAIR
# The stubs to the scan pins and the lockup latch's wires are new.
estimate_parasitics -placement
repair_design

# SPARE CELLS
source $flow_dir/spares.tcl
detailed_placement
optimize_mirroring
check_placement

save_stage chains
write_chains $::env(FLOW_OUT)/chains.txt $chains
