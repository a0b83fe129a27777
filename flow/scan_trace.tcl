# The next scan stage or scan output behind a net, through buffers and inverters,
# with the count of inverters on the way.
proc next_stage {net inverters} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list [list port [$bterm getName] $inverters]]
    }
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inverters]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst $inverters]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[next_stage [[$inst findITerm Y] getNet] $inverters]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend found {*}[next_stage [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
    }
  }
  return $found
}

proc scan_input {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    return [$inst findITerm D]
  }
  return [$inst findITerm SI]
}

proc scan_output {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    return [$inst findITerm Q]
  }
  return [$inst findITerm QN]
}

# The stages of a chain in shift order, each as kind, instance and the count of
# inverters in front of it, and the inverters in front of scan_out last.
proc chain_stages {chain} {
  set block [ord::get_db_block]
  set step [next_stage [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
  set stages {}
  while {1} {
    if {[llength $step] != 1} {
      error "scan: chain $chain branches or ends after [llength $stages] stages"
    }
    lassign [lindex $step 0] kind stage inverters
    if {$kind eq "port"} break
    lappend stages [list $kind $stage $inverters]
    set step [next_stage [[scan_output $stage] getNet] 0]
  }
  if {$stage ne "scan_out\[$chain\]"} {
    error "scan: chain $chain ends at $stage, not scan_out\[$chain\]"
  }
  list $stages $inverters
}

# CHAIN ORDER
# One line a stage in shift order from scan_in. A stage holds the value at its
# scan input; inverts is 1 where the next stage or scan_out receives the
# complement of it. A lockup latch passes its value within the same shift cycle.
# Names are the netlist's, without escapes.
proc write_chains {path chains} {
  set file [open $path w]
  puts $file "# chain position kind instance inverts"
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [chain_stages $chain] stages last_inverters
    set flops [llength [lsearch -all -index 0 $stages flop]]
    puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops input_inverts [expr {[lindex $stages 0 2] % 2}]"
    set position 0
    foreach entry $stages {
      lassign $entry kind stage
      if {$position + 1 < [llength $stages]} {
        set after [lindex $stages [expr {$position + 1}] 2]
      } else {
        set after $last_inverters
      }
      set inverts [expr {($kind eq "flop" ? 1 : 0) + $after}]
      puts $file [join [list $chain $position $kind [string map {\\ ""} [$stage getName]] [expr {$inverts % 2}]] " "]
      incr position
    }
  }
  close $file
}
