# CLOCKS
# Both clock ports carry the tester's shift clock, so the two clocks are synchronous here.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

set_propagated_clock [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

# TEST MODE
# Shift mode: every scan flop takes its scan input, and the resets come from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# PORTS
# Every port has a fifth of the shift period outside, against the clock of its domain.
# Delays on clk_core count from the clock at the block's clk_core pin, delayed by the
# latency to the registers that the comment of each corner's Liberty model states.
set_input_delay -clock clk_core -max 2000 [get_ports {sc_valid sc_data[*] sc_start sc_slot sc_first sc_last sc_head sc_tail
    sc_tag[*] bs_ready rst_core_n scan_in[*]}]
set_input_delay -clock clk_core -min 0 [get_ports {sc_valid sc_data[*] sc_start sc_slot sc_first sc_last sc_head sc_tail
    sc_tag[*] bs_ready rst_core_n scan_in[*]}]
set_output_delay -clock clk_core -max 2000 [get_ports {sc_ready bs_valid bs_data[*] bs_count[*] bs_tag[*] bs_slot bs_last
    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay -clock clk_core -min 0 [get_ports {sc_ready bs_valid bs_data[*] bs_count[*] bs_tag[*] bs_slot bs_last
    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# Delays on clk_reg count from the clock at the block's clk_reg pin, delayed by the
# latency to the registers that the comment of each corner's Liberty model states.
set_input_delay -clock clk_reg -max 2000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n}]
set_input_delay -clock clk_reg -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n}]
# Chain 0 ends on the register port's flops, so its output counts from clk_reg.
set_output_delay -clock clk_reg -max 2000 [get_ports {reg_ack reg_rdata[*] scan_out[0]}]
set_output_delay -clock clk_reg -min 0 [get_ports {reg_ack reg_rdata[*] scan_out[0]}]
