set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set started [clock seconds]

read_libraries
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# BASE
# Every cell's master, place and orientation before the change, fill included.
proc base_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
set base_before [base_cells]

# A signature of each net's wires (entries, length and extent), to tell which
# nets the router touched.
proc net_wires {} {
  set wires {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] ""
      continue
    }
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire count] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wires
}
set wires_before [net_wires]

# THE CHANGE
# The change script moves spare pins onto nets and records the nets and cells it
# touched.
set eco_nets [dict create]
set eco_cells [dict create]
global_route -start_incremental
source $::env(ECO_CHANGE)

# Placement must not move, so every cell is locked while the router works.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# WIRES
# Only nets whose pins changed lose their wires.
set nets_cleared 0
foreach name [dict keys $eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr nets_cleared
}
global_route -end_incremental
detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antenna_violations [check_antennas -report_file $out/eco_antenna.rpt]
set report [open $out/eco_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# BASE AFTER
# The change is metal only: a cell whose master, place or orientation moved
# stops the stage.
set base_after [base_cells]
set base_changes {}
dict for {name state} $base_after {
  if {![dict exists $base_before $name]} {
    lappend base_changes "added $name"
  } elseif {[lrange [dict get $base_before $name] 0 3] ne [lrange $state 0 3]} {
    lappend base_changes "changed $name"
  }
}
dict for {name state} $base_before {
  if {![dict exists $base_after $name]} {
    lappend base_changes "removed $name"
  }
}

set wires_after [net_wires]
set rerouted {}
dict for {name shapes} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shapes} {
    lappend rerouted $name
  }
}

save_stage beam_decoder
write_verilog $out/beam_decoder.v
source $flow_dir/scan_trace.tcl
write_chains $out/chains.txt 16

# SUMMARY
set used {}
foreach name [lsort [dict keys $eco_cells]] {
  if {[string match spare_* $name]} {
    lappend used "$name [[[$block findInst $name] getMaster] getName]"
  }
}
set unplanned {}
foreach name $rerouted {
  if {![dict exists $eco_nets $name]} {
    lappend unplanned $name
  }
}

set peak_memory 0
set status [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+)} [read $status] -> peak_memory
close $status

set summary [open $out/eco.rpt w]
puts $summary "spares_used [llength $used]"
foreach line $used {
  puts $summary "spare $line"
}
puts $summary "nets_changed $nets_cleared"
foreach name [lsort [dict keys $eco_nets]] {
  puts $summary "net $name"
}
puts $summary "nets_rerouted [llength $rerouted]"
puts $summary "nets_rerouted_unchanged_pins [llength $unplanned]"
foreach name [lsort $unplanned] {
  puts $summary "rerouted $name"
}
puts $summary "base_changes [llength $base_changes]"
foreach line $base_changes {
  puts $summary "base $line"
}
puts $summary "router_violations $router_violations"
puts $summary "antenna_violations $antenna_violations"
puts $summary "seconds [expr {[clock seconds] - $started}]"
puts $summary "peak_memory_mb [expr {$peak_memory / 1024}]"
close $summary

if {[llength $base_changes]} {
  error "eco: the base layers changed: [lrange $base_changes 0 9]"
}
