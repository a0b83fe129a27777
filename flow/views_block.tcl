set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/views_common.tcl

read_corner_libraries $::env(VIEWS_CORNER)
read_db $::env(VIEWS_IN)

# BLOCK TIMING
# The committed functional constraints on the routed layout, as sign-off reads
# them: after the parasitics, so that the reference register of the port
# budgets is chosen on the extracted clock tree. The parasitics are read again
# because the loads that the constraints set are timed wrongly until then.
set ::clock_tree_built 1
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# PORT TIMING
write_port_table $::env(VIEWS_OUT)
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts [format "views_block: %s mean arrival %.1f ps, reference %s" $clock [mean_clock_arrival $clock] \
          [get_full_name [lindex [at_mean_arrival $clock] 3]]]
}
