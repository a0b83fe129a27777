set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

read_libraries
read_db $::env(FLOW_IN)

# FILL
# Plain fillers only: they carry nothing but the rails, so they cannot come
# near the routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage beam_decoder
write_verilog $::env(FLOW_OUT)/beam_decoder.v
source $flow_dir/scan_trace.tcl
write_chains $::env(FLOW_OUT)/chains.txt 16
