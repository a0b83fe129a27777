set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set started [clock seconds]

read_libraries
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_wire_values
set_wire_rc -clock -layer M5
set out $::env(FLOW_OUT)
set block [ord::get_db_block]
set scenes [concat {ss ff} $::shift_scenes]

# Hold is repaired to this margin in ps, the routing stage's own. A larger
# value in ECO_HOLD_MARGIN forces a trial repair on a clean layout.
set hold_margin 10
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# PARASITICS AND SLACK
# The layout is extracted by the open layout tool from DEF, as sign-off does.
# The layout tool's own extraction read about 10% more capacitance on most nets
# than that, and 8 ps less setup slack. Each scene reads the file on its own.
set cut_resistances {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    lappend cut_resistances [$layer getName] [$layer getResistance]
  }
}

proc extract_routed {def spef} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_CUTS) $::cut_resistances
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $::flow_dir/eco_extract.tcl \
    > [file dirname $spef]/extract_[file tail [file rootname $spef]].log 2>@1
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

proc scene_slacks {} {
  set slacks {}
  foreach scene $::scenes {
    dict set slacks setup,$scene [worst_slack -max -scene $scene]
    dict set slacks hold,$scene [worst_slack -min -scene $scene]
  }
  return $slacks
}

proc electrical_violations {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# TIMING BEFORE
# Repair is needed where setup misses 0, hold misses the margin or a limit is
# broken, in any scene.
write_def $out/route.def
extract_routed $out/route.def $out/route.spef
file delete $out/route.def
set slacks_before [scene_slacks]
set electrical_before [electrical_violations $out/eco_electrical_before.rpt]

set reasons {}
dict for {key slack} $slacks_before {
  lassign [split $key ,] check scene
  set target [expr {$check eq "hold" ? $hold_margin : 0}]
  if {$slack < $target} {
    lappend reasons [format "%s %.1f ps at %s" $check $slack $scene]
  }
}
if {$electrical_before > 0} {
  lappend reasons "$electrical_before slew, capacitance or fanout violations"
}

# CELL STATES
# Each cell's master, place and signal connections, to tell what the repair
# changed.
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# Sorts the cells of two states into added, removed, resized, moved and
# reconnected ones, and collects the nets on their pins at either time. Of a
# cell that was only reconnected, just the pins that changed net count, so that
# the clock and other nets of a flop whose scan input gained a buffer keep
# their wires.
proc compare_states {before after} {
  set changes [dict create added {} removed {} resized {} moved {} reconnected {} nets {}]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      foreach {pin net} [lindex $state 4] { dict set changes nets $net 1 }
      continue
    }
    set old [dict get $before $name]
    if {$old eq $state} continue
    if {[lindex $old 0] ne [lindex $state 0]} {
      dict lappend changes resized $name
    } elseif {[lrange $old 1 3] ne [lrange $state 1 3]} {
      dict lappend changes moved $name
    } else {
      dict lappend changes reconnected $name
      dict for {pin net} [lindex $state 4] {
        set old_net [dict get [lindex $old 4] $pin]
        if {$old_net ne $net} {
          dict set changes nets $old_net 1
          dict set changes nets $net 1
        }
      }
      continue
    }
    foreach {pin net} [concat [lindex $old 4] [lindex $state 4]] { dict set changes nets $net 1 }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
      foreach {pin net} [lindex $state 4] { dict set changes nets $net 1 }
    }
  }
  dict unset changes nets ""
  return $changes
}

set rerouted 0
set changes [dict create added {} removed {} resized {} moved {} reconnected {} nets {}]
set nets_rerouted 0
set router_violations ""
set antenna_violations ""

if {![llength $reasons]} {
  puts "eco: no repair needed, setup meets 0 ps and hold $hold_margin ps in every scene, and no limit is broken"
} else {
  puts "eco: repair needed, [join $reasons {; }]"

  # REPAIR
  # Only ends under the hold margin are padded, to keep the patch small.
  set states_before [cell_states]
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_placing_again
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_placing_again

  # LEGALISATION
  # Unchanged cells are locked, so that only new, resized and moved cells
  # take sites.
  set changes [compare_states $states_before [cell_states]]
  set movable [dict create]
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # WIRES
  # Every net on a changed pin loses its wires and is routed again.
  set changes [compare_states $states_before [cell_states]]
  foreach name [dict keys [dict get $changes nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    incr nets_rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  if {$nets_rerouted == 0} {
    puts "eco: the repair changed nothing, so the wires stay as they are"
  } else {
    detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set antenna_violations [check_antennas -report_file $out/eco_antenna.rpt]
    set report [open $out/eco_drc.rpt]
    set router_violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    set rerouted 1
  }
}

save_stage eco

# TIMING AFTER
if {$rerouted} {
  extract_routed $out/eco.def $out/eco.spef
  set slacks_after [scene_slacks]
  set electrical_after [electrical_violations $out/eco_electrical_after.rpt]
} else {
  set slacks_after $slacks_before
  set electrical_after $electrical_before
}

# SUMMARY
proc count_by {values} {
  set counts {}
  foreach value $values { dict incr counts $value }
  return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

set added_masters {}
foreach name [dict get $changes added] {
  lappend added_masters [[[$block findInst $name] getMaster] getName]
}
set resizes {}
foreach name [dict get $changes resized] {
  lappend resizes "[lindex [dict get $states_before $name] 0] [[[$block findInst $name] getMaster] getName]"
}

set peak_memory 0
set status [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+)} [read $status] -> peak_memory
close $status

set summary [open $out/eco.rpt w]
puts $summary "repair [expr {[llength $reasons] ? {done} : {none needed}}]"
foreach reason $reasons {
  puts $summary "reason $reason"
}
puts $summary "hold_margin_ps $hold_margin"
puts $summary ""
puts $summary [format "%-20s %8s %8s" slack_ps before after]
foreach scene $scenes {
  set mode [expr {[string match *_shift $scene] ? "shift" : "func"}]
  set corner [lindex [split $scene _] 0]
  foreach check {setup hold} {
    puts $summary [format "%-20s %8.1f %8.1f" "$check $mode $corner" \
      [dict get $slacks_before $check,$scene] [dict get $slacks_after $check,$scene]]
  }
}
puts $summary [format "%-20s %8d %8d" "limit violations" $electrical_before $electrical_after]
puts $summary ""
puts $summary "cells_added [llength [dict get $changes added]]"
foreach {master count} [count_by $added_masters] {
  puts $summary "added $master $count"
}
puts $summary "cells_resized [llength [dict get $changes resized]]"
foreach {pair count} [count_by $resizes] {
  puts $summary "resized [join $pair { to }] $count"
}
puts $summary "cells_moved [llength [dict get $changes moved]]"
puts $summary "cells_removed [llength [dict get $changes removed]]"
puts $summary "rerouted $rerouted"
puts $summary "nets_rerouted $nets_rerouted"
if {$rerouted} {
  puts $summary "router_violations $router_violations"
  puts $summary "antenna_violations $antenna_violations"
}
puts $summary "seconds [expr {[clock seconds] - $started}]"
puts $summary "peak_memory_mb [expr {$peak_memory / 1024}]"
close $summary
