read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
set out $::env(CHECK_OUT)
set top [$block getName]

# Taps, fill and decaps have no logic.
set physical {TAPCELL* FILLER* DECAP*}

# WHOLE NETLIST
write_verilog -remove_cells $physical $out/$top.v

# WITHOUT SCAN OUTPUTS
# The source ties scan_out low while the layout drives it from the chains, so the
# equivalence proof takes these ports off both sides.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 16} {
  error "netlists: $removed scan_out ports, not 16"
}
write_verilog -remove_cells $physical $out/${top}_functional.v
