# SRAM CLOCK BRANCHES
# Every SRAM clock pin was left off the tree while it was built. Each now gets a
# branch of its own from the tree net whose arrival puts the pin a planned lead
# ahead of the registers that drive the SRAM's inputs. The SRAMs need 50 ps of
# hold at every corner, and the lead meets most of it at FF without delay cells.
# Leads are measured on early arrivals at FF, where hold binds.
set lead 50.0                             ;# ps at FF
set lead_tolerance 5.0
set tries 12
set branch_buffer BUFx12f_ASAP7_75t_L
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

# A branch is a chain of buffers: one beside the tap's driver, so that the tap
# takes no long wire that would move the registers under it, one beside the
# SRAM pin, which is a heavy load at the end of a long wire, and one more for
# each further 80 um between them.
set repeat_distance 80.0                  ;# um

proc hang {pin tap pin_x pin_y tap_x tap_y index} {
  $pin connect [$tap getNet]
  insert_buffer -load_pins [list [sta::db_to_sta_pin $pin]] -buffer_cell $::branch_buffer \
    -buffer_name sram_clock_pin_$index -net_name sram_clock_pin_$index \
    -location [list [expr {double($pin_x) / $::dbu}] [expr {double($pin_y) / $::dbu}]]
  set near_pin [sta::db_to_sta_pin [[driver_of [$pin getNet]] findITerm A]]
  set distance [expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $::dbu}]
  set steps [expr {int($distance / $::repeat_distance) + 1}]
  for {set step 0} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    insert_buffer -load_pins [list $near_pin] -buffer_cell $::branch_buffer \
      -buffer_name sram_clock_tap_${index}_$step -net_name sram_clock_tap_${index}_$step \
      -location [list [expr {($tap_x + $share * ($pin_x - $tap_x)) / $::dbu}] \
                      [expr {($tap_y + $share * ($pin_y - $tap_y)) / $::dbu}]]
  }
  estimate_parasitics -placement
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "macro clocks: [$net getName] has no driver"
}

proc unhang {pin} {
  set net [$pin getNet]
  $pin disconnect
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
  error "macro clocks: clk_core has no tree"
}

# The delay of a branch from its tap to the SRAM pin, as a fixed part for the
# buffers and a part for each micron of wire, where the tries start.
set branch_delay 25.0
set wire_delay 0.15
set reach $macro_clock_reach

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
    error "macro clocks: no register drives [$inst getName]"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# The tree nets near the pin are tried in the order of a simple delay model,
# which each timed try corrects. The pin keeps the branch that comes nearest.
proc branch {pin index} {
  set sta_pin [sta::db_to_sta_pin $pin]
  set target [expr {[driving_registers [$pin getInst]] - $::lead}]
  lassign [pin_place $pin] pin_x pin_y
  set nearby {}
  foreach tap $::taps {
    lassign [pin_place $tap] tap_x tap_y
    set distance [expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $::dbu}]
    if {$distance <= $::reach} {
      lappend nearby [list $tap $distance [early_arrival $tap] $tap_x $tap_y]
    }
  }
  if {![llength $nearby]} {
    error "macro clocks: no tree net within $::reach um of [[$pin getInst] getName]"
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

    hang $pin $tap $pin_x $pin_y $tap_x $tap_y $index
    set measured [get_property $sta_pin arrival_min_rise]
    unhang $pin
    set delay [expr {$measured - $arrival - $::wire_delay * $distance}]
    if {abs($measured - $target) < $best_error} {
      set best_error [expr {abs($measured - $target)}]
      set best $candidate
    }
    if {$best_error <= $::lead_tolerance} break
  }
  lassign $best tap - - tap_x tap_y
  hang $pin $tap $pin_x $pin_y $tap_x $tap_y $index
}

set index 0
foreach pin $macro_clock_pins {
  branch $pin $index
  incr index
}

# The branches load the tree and move the registers later, so every pin is
# measured again once all hang, and one that has left the tolerance is hung anew.
set summary {}
set index 0
foreach pin $macro_clock_pins {
  set lead_now [expr {[driving_registers [$pin getInst]] - [get_property [sta::db_to_sta_pin $pin] arrival_min_rise]}]
  if {abs($lead_now - $lead) > 2 * $lead_tolerance} {
    unhang $pin
    branch $pin $index
    set lead_now [expr {[driving_registers [$pin getInst]] - [get_property [sta::db_to_sta_pin $pin] arrival_min_rise]}]
  }
  lappend summary [format "%-40s lead %5.1f ps" [string map {\\ ""} [[$pin getInst] getName]]/[[$pin getMTerm] getName] $lead_now]
  incr index
}
puts "macro clocks at FF:\n[join $summary \n]"
