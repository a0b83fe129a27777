set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

read_libraries
read_db $::env(FLOW_IN)
read_constraints
set_dont_use $dont_use
set_wire_values

# Clock wires are estimated on M5, which has about a third of the resistance of
# the platform's clock default.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAMs are taken off clk_core while the tree is built, so that it balances
# the registers alone, and go back on branches of their own afterwards. Where
# the SRAM clocks pass through clock gates of their own, the settings' hooks
# take the gates off and hang them instead.
set block [ord::get_db_block]
set macro_clock_pins {}
set gated_sram_clocks [llength [info procs ::hook_cts_sram_pins]]
if {$gated_sram_clocks} {
  flow_hook cts_sram_pins
} else {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
      if {![regexp {^[rw]?clk$} [[$pin getMTerm] getName]]} continue
      if {[[$pin getNet] getName] ne "clk_core"} {
        error "cts: [$inst getName] is not clocked from clk_core"
      }
      lappend macro_clock_pins $pin
      $pin disconnect
    }
  }
}

# TREES
clock_tree_synthesis
flow_hook cts_tree

# The port budgets count from the mean arrival at the registers, so the
# constraints are read again over the tree.
set ::clock_tree_built 1
read_constraints

# SHIFT CLOCK BALANCE
# In shift both clock ports carry one clock, and the clk_reg tree, with its few
# flops, is far shorter than clk_core's. Buffers at its root bring its registers
# to the mean arrival of the clk_core registers, so that the paths between the
# two domains meet hold in shift without delay cells of their own.
proc mean_late_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

estimate_parasitics -placement
set balance_buffers 0
while {[mean_late_arrival clk_core] - [mean_late_arrival clk_reg] > 15 && $balance_buffers < 16} {
  insert_buffer -net clk_reg -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name shift_balance_$balance_buffers -net_name shift_balance_$balance_buffers
  estimate_parasitics -placement
  incr balance_buffers
}
puts [format "cts: %d buffers at the clk_reg root, mean arrival %.1f ps against %.1f ps on clk_core" \
  $balance_buffers [mean_late_arrival clk_reg] [mean_late_arrival clk_core]]

# SCAN ORDER AND SRAM CLOCKS
source $flow_dir/scan_trace.tcl
source $flow_dir/scan_reorder.tcl
if {$gated_sram_clocks} {
  flow_hook cts_sram_branches
} else {
  source $flow_dir/macro_clocks.tcl
}
detailed_placement

# TIMING REPAIR
# Hold is judged at FF, the SRAM inputs included, once setup is repaired.
estimate_parasitics -placement
repair_design
repair_timing -setup {*}$repair_setup_options
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $cts_hold_margin
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] hold buffers"
flow_hook cts_repair
detailed_placement
optimize_mirroring
check_placement

save_stage cts
write_chains $::env(FLOW_OUT)/chains.txt 16
