set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

read_layouts
read_def $::env(EXTRACT_DEF)

# The technology LEF has no cut resistance, so the layout session passes its own.
foreach {layer ohms} $::env(EXTRACT_CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
