# PLACEMENT
# At release 1.0's density of 60% the list's tail met the east column and
# folded north, so that banks 26 and 27 stood 27.1 um apart against the
# 25 um of the list order check. At 62% each bank is packed closer and the
# list runs 375 um through its bank centres instead of 393, with no step
# over 22.8 um.
set place_density 0.62

# SYNCHRONISERS
# Each synchroniser's first stage is put beside its second, so that the
# metastable node has the shortest wire and the most settling time. The second
# stage stays where placement put it, near its loads.
set synchroniser_stages {
  u_rst_core.rst_n_meta u_rst_core.rst_n_sync
  u_rst_reg.rst_n_meta  u_rst_reg.rst_n_sync
  u_req_sync.meta       u_req_sync.q
  u_ack_sync.meta       u_ack_sync.q
}

proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$name\$*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "settings: [llength $found] registers named $name"
  }
  lindex $found 0
}

proc pair_synchronisers {} {
  foreach {first second} $::synchroniser_stages {
    set meta [find_register $first]
    set sync [find_register $second]
    lassign [$sync getLocation] x y
    set width [[$meta getMaster] getWidth]
    $meta setLocation [expr {$x - $width}] $y
    $meta setPlacementStatus PLACED
  }
}

proc hook_place_global {} {
  pair_synchronisers
}

proc hook_place_repair {} {
  pair_synchronisers
}

# SRAM CLOCK GATES
# Every SRAM clock pin is driven by its wrapper's clock gate. The gates' clock
# inputs, not the SRAM pins, are taken off clk_core while the tree is built,
# and each gate is sized and put beside its pin. An ICGx2 gives 90 to 107 ps of
# slew into the 25 fF pin at typical, above the 60 ps limit, and an ICGx5 about
# 47 ps.
set sram_gate_cell ICGx5_ASAP7_75t_L

proc hook_cts_sram_pins {} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $::sram_gate_cell]
  set ::sram_gates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
      if {![regexp {^[rw]?clk$} [[$pin getMTerm] getName]]} continue
      set net [$pin getNet]
      set gate ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set gate [$other getInst] }
      }
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
        error "settings: [$inst getName]/[[$pin getMTerm] getName] is not driven by a clock gate of its own"
      }
      set gate_clock [$gate findITerm CLK]
      if {[[$gate_clock getNet] getName] ne "clk_core"} {
        error "settings: clock gate [$gate getName] is not clocked from clk_core"
      }
      $gate swapMaster $gate_master
      lassign [$pin getAvgXY] found x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      $gate_clock disconnect
      lappend ::sram_gates $gate_clock $pin
    }
  }
  if {[llength $::sram_gates] != 42} {
    error "settings: [expr {[llength $::sram_gates] / 2}] SRAM clock gates, not 21"
  }
}

proc hook_cts_sram_branches {} {
  uplevel #0 [list source $::flow_dir/sram_gates.tcl]
}

# Each gate's enable is timed at the gate's own early clock, so its setup is
# judged here, after the branches exist and setup is repaired.
proc hook_cts_repair {} {
  set worst {}
  foreach {gate_clock macro_pin} $::sram_gates {
    set enable [sta::db_to_sta_pin [[$gate_clock getInst] findITerm ENA]]
    lappend worst [get_property $enable slack_max]
  }
  puts [format "settings: SRAM clock gate enables, worst setup slack %.1f ps" [tcl::mathfunc::min {*}$worst]]
}

# PORT BUDGETS IN THE ROUTE STAGE
# The port budgets count from the register at the mean clock arrival. The
# constraints are read again once the global routes are estimated, so that
# the register is chosen on a tree with wires, as sign-off chooses it.
proc hook_route_estimate {} {
  read_constraints
}
