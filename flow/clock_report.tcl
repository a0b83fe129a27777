# CLOCK ARRIVALS
# Latency of every register clock pin from its clock port: late arrivals at SS
# and early ones at FF, each with the SDC's derates. The SRAM clock pins are
# held against the registers that drive their inputs, and the registers on port
# paths against the mean of their clock.
proc arrival_stats {values} {
  set count [llength $values]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

set report [open $out/$stage.clocks.rpt w]
puts $report [format "%-8s %-6s %6s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]
foreach clock {clk_core clk_reg} {
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  foreach {corner values} [list SS $late FF $early] {
    lassign [arrival_stats $values] count low mean high skew
    puts $report [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner $count $low $mean $high $skew]
    set clock_figures($clock,$corner) [list $mean $skew]
  }
}

# SRAM LEAD
puts $report ""
puts $report [format "%-42s %14s %14s" "SRAM clock pin" "lead SS (ps)" "lead FF (ps)"]
set leads(SS) {}
set leads(FF) {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inputs {}
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend clocks [sta::db_to_sta_pin $iterm]
    } else {
      lappend inputs [sta::db_to_sta_pin $iterm]
    }
  }
  set late {}
  set early {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend late [get_property $start arrival_max_rise]
      lappend early [get_property $start arrival_min_rise]
    }
  }
  foreach pin $clocks {
    set lead_ss [expr {[tcl::mathop::+ {*}$late] / [llength $late] - [get_property $pin arrival_max_rise]}]
    set lead_ff [expr {[tcl::mathop::+ {*}$early] / [llength $early] - [get_property $pin arrival_min_rise]}]
    lappend leads(SS) $lead_ss
    lappend leads(FF) $lead_ff
    puts $report [format "%-42s %14.1f %14.1f" [get_full_name $pin] $lead_ss $lead_ff]
  }
}
set sram_lead(SS) [arrival_stats $leads(SS)]
set sram_lead(FF) [arrival_stats $leads(FF)]

# PORT REGISTERS
# Registers on the paths of the stream and register ports, against the mean
# arrival of their clock's registers.
puts $report ""
puts $report [format "%-8s %-6s %6s %16s %16s" clock corner count "early_ps" "late_ps"]
set port_registers {}
set interface [get_ports {sc_* bs_* reg_*}]
foreach pin [get_fanin -to [get_ports -filter "direction == output" $interface] -startpoints_only] {
  if {[get_property $pin is_register_clock] &&
      [regexp {^(SDF|DFF)} [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
    dict set port_registers [get_full_name $pin] $pin
  }
}
foreach pin [get_fanout -from [get_ports -filter "direction == input" $interface] -endpoints_only] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set port_registers [$inst getName] [sta::db_to_sta_pin $clock_pin]
  }
}
foreach clock {clk_core clk_reg} {
  foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
    set mean [lindex $clock_figures($clock,$corner) 0]
    set offsets {}
    dict for {name pin} $port_registers {
      if {$clock in [lmap each [get_property $pin clocks] {get_name $each}]} {
        lappend offsets [expr {[get_property $pin $property] - $mean}]
      }
    }
    if {[llength $offsets]} {
      set offsets [lsort -real $offsets]
      puts $report [format "%-8s %-6s %6d %16.1f %16.1f" $clock $corner [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
      set port_offset($clock,$corner) [list [lindex $offsets 0] [lindex $offsets end]]
    }
  }
}
close $report
