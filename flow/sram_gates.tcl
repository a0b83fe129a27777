# SRAM CLOCK GATES
# Each SRAM clock pin is driven by a clock gate of its own, whose clock input
# was left off the tree while it was built. The gate stands beside the pin in
# place of the last branch buffer, so it adds no stage, and it is sized for the
# pin's slew. Its clock input now gets a branch from the tree net whose arrival
# puts the SRAM pin, through the gate, a planned lead ahead of the registers
# that drive the SRAM's inputs. Leads are measured on early arrivals at FF.
set lead 50.0                             ;# ps at FF
set lead_tolerance 5.0
set tries 12
set branch_buffer BUFx12f_ASAP7_75t_L
set repeat_distance 80.0                  ;# um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc early_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_min_rise
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "sram gates: [$net getName] has no driver"
}

# Nets of the ungated tree below the root buffer, with their drivers.
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      lappend found $output
      lappend queue [$output getNet]
    }
  }
  return $found
}

# Mean early arrival at the registers that drive an SRAM's inputs.
proc driving_registers {inst} {
  set inputs {}
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && ![regexp {^[rw]?clk$} [[$other getMTerm] getName]]} {
      lappend inputs [sta::db_to_sta_pin $other]
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend arrivals [get_property $start arrival_min_rise]
    }
  }
  if {![llength $arrivals]} {
    error "sram gates: no register drives [$inst getName]"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc lead_now {macro_pin} {
  expr {[driving_registers [$macro_pin getInst]] - [early_arrival $macro_pin]}
}

# A branch is a chain of buffers from the tap to the gate: one beside the tap's
# driver, so that the tap takes no long wire that would move the registers under
# it, and one more for each further 80 um.
proc hang {gate_clock tap gate_x gate_y tap_x tap_y index} {
  $gate_clock connect [$tap getNet]
  set load [sta::db_to_sta_pin $gate_clock]
  set distance [expr {double(abs($tap_x - $gate_x) + abs($tap_y - $gate_y)) / $::dbu}]
  set steps [expr {int($distance / $::repeat_distance) + 1}]
  for {set step 0} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    insert_buffer -load_pins [list $load] -buffer_cell $::branch_buffer \
      -buffer_name sram_clock_tap_${index}_$step -net_name sram_clock_tap_${index}_$step \
      -location [list [expr {($tap_x + $share * ($gate_x - $tap_x)) / $::dbu}] \
                      [expr {($tap_y + $share * ($gate_y - $tap_y)) / $::dbu}]]
  }
  estimate_parasitics -placement
}

proc unhang {gate_clock} {
  set net [$gate_clock getNet]
  $gate_clock disconnect
  while {[string match sram_clock_* [[driver_of $net] getName]]} {
    set buffer [driver_of $net]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

estimate_parasitics -placement
set taps [tree_nets [[$block findBTerm clk_core] getNet]]
if {![llength $taps]} {
  error "sram gates: clk_core has no tree"
}

# The delay of a branch from its tap to the SRAM pin, gate included, as a fixed
# part and a part for each micron of wire, where the tries start.
set branch_delay 40.0
set wire_delay 0.15

# The tree nets near the gate are tried in the order of a simple delay model,
# which each timed try corrects. The gate keeps the branch that comes nearest.
proc branch {gate_clock macro_pin index} {
  set sta_pin [sta::db_to_sta_pin $macro_pin]
  set target [expr {[driving_registers [$macro_pin getInst]] - $::lead}]
  lassign [pin_place $gate_clock] gate_x gate_y
  set nearby {}
  foreach tap $::taps {
    lassign [pin_place $tap] tap_x tap_y
    set distance [expr {double(abs($tap_x - $gate_x) + abs($tap_y - $gate_y)) / $::dbu}]
    if {$distance <= $::macro_clock_reach} {
      lappend nearby [list $tap $distance [early_arrival $tap] $tap_x $tap_y]
    }
  }
  if {![llength $nearby]} {
    error "sram gates: no tree net within $::macro_clock_reach um of [[$gate_clock getInst] getName]"
  }

  set delay $::branch_delay
  set best_error 1e9
  for {set try 0} {$try < $::tries && [llength $nearby]} {incr try} {
    set choice 0
    set choice_error 1e9
    set position 0
    foreach candidate $nearby {
      lassign $candidate - distance arrival
      set error [expr {abs($arrival + $delay + $::wire_delay * $distance - $target)}]
      if {$error < $choice_error} {
        set choice_error $error
        set choice $position
      }
      incr position
    }
    set candidate [lindex $nearby $choice]
    set nearby [lreplace $nearby $choice $choice]
    lassign $candidate tap distance arrival tap_x tap_y

    hang $gate_clock $tap $gate_x $gate_y $tap_x $tap_y $index
    set measured [get_property $sta_pin arrival_min_rise]
    unhang $gate_clock
    set delay [expr {$measured - $arrival - $::wire_delay * $distance}]
    if {abs($measured - $target) < $best_error} {
      set best_error [expr {abs($measured - $target)}]
      set best $candidate
    }
    if {$best_error <= $::lead_tolerance} break
  }
  lassign $best tap - - tap_x tap_y
  hang $gate_clock $tap $gate_x $gate_y $tap_x $tap_y $index
}

set index 0
foreach {gate_clock macro_pin} $sram_gates {
  branch $gate_clock $macro_pin $index
  incr index
}

# The branches load the tree and move the registers later, so every pin is
# measured again once all hang, and one that has left the tolerance is hung anew.
set summary {}
set index 0
foreach {gate_clock macro_pin} $sram_gates {
  if {abs([lead_now $macro_pin] - $lead) > 2 * $lead_tolerance} {
    unhang $gate_clock
    branch $gate_clock $macro_pin $index
  }
  set gate [$gate_clock getInst]
  lappend summary [format "%-40s lead %5.1f ps through %s" \
    [string map {\\ ""} [[$macro_pin getInst] getName]]/[[$macro_pin getMTerm] getName] \
    [lead_now $macro_pin] [[$gate getMaster] getName]]
  incr index
}
puts "sram gates, leads at FF:\n[join $summary \n]"
