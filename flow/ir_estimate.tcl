set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

# LAYOUT
# A stage database, or a DEF such as the one that sign-off judged.
if {[file extension $::env(FLOW_IN)] eq ".def"} {
  read_layouts
  read_def $::env(FLOW_IN)
} else {
  read_db $::env(FLOW_IN)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(FLOW_OUT)

# TRIAL GRID
# With FLOW_GRID the supply wiring is taken off and that grid script builds it
# again, so that a grid can be judged on a routed layout without a new run.
# Signal wires are left in place, which the estimate ignores.
if {[info exists ::env(FLOW_GRID)]} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
  }
  source $::env(FLOW_GRID)
}

# RESISTANCES
# The kit's sheet resistance (ohm a square) and cut resistance (ohm), which the
# sign-off analysis takes for every layer. The platform gives M8 and M9 none.
foreach {layer ohms} {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}

# INSTANCE POWERS
# Each instance takes its power from the sign-off power report. The SRAMs get the
# specification's allowance on top: 4 mW for a 256x256 and 2 mW for any other.
set macro_allowance {fakeram7_256x256 0.004 fakeram7_64x256 0.002 fakeram7_128x64 0.002 fakeregfile_128x64 0.002}
set report [open $::env(FLOW_POWER)]
gets $report
while {[gets $report line] >= 0} {
  lassign [split $line \t] name cell - - - watts
  set power($name) [expr {$watts + ([dict exists $macro_allowance $cell] ? [dict get $macro_allowance $cell] : 0)}]
}
close $report

set listed 0.0
set assigned 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists power($name)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $power($name)
    set assigned [expr {$assigned + $power($name)}]
  } elseif {[llength [[$inst getMaster] getMTerms]] > 2} {
    incr missing
  }
}
foreach name [array names power] { set listed [expr {$listed + $power($name)}] }
puts [format "ir_estimate: power %.1f mW of %.1f mW in the report assigned, %d instances with no figure" \
        [expr {$assigned * 1e3}] [expr {$listed * 1e3}] $missing]

# ANALYSIS
# Both nets are fed over their M9 pins, as sign-off feeds them.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

proc worst_drop {name supply file} {
  set csv [open $file]
  gets $csv
  set worst 0.0
  set where {}
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst - - x y volts
    set drop [expr {$name eq "VDD" ? $supply - $volts : $volts}]
    set cell "[expr {int($x / 25.0)}],[expr {int($y / 25.0)}]"
    if {![info exists ::tile_drop($cell)] || $drop > $::tile_drop($cell)} { set ::tile_drop($cell) $drop }
    if {$drop > $worst} {
      set worst $drop
      set where [list $inst $x $y]
    }
  }
  close $csv
  return [list $worst {*}$where]
}

set summary [open $out/ir_estimate.summary w]
foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv
  array unset ::tile_drop
  lassign [worst_drop $name $supply $out/$name.voltage.csv] worst inst x y
  set line [format "%s drop %.2f %% (%.1f mV at %s (%.2f, %.2f))" $name \
              [expr {100 * $worst / $supply}] [expr {1e3 * $worst}] $inst $x $y]
  puts "ir_estimate: $line"
  puts $summary $line

  # Worst drop in mV on 25 um tiles, north at the top.
  set columns [expr {int([[$block getDieArea] dx] / [$block getDbUnitsPerMicron] / 25.0) + 1}]
  set rows [expr {int([[$block getDieArea] dy] / [$block getDbUnitsPerMicron] / 25.0) + 1}]
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set text ""
    for {set column 0} {$column < $columns} {incr column} {
      if {[info exists ::tile_drop($column,$row)]} {
        append text [format "%5.1f" [expr {1e3 * $::tile_drop($column,$row)}]]
      } else {
        append text "    -"
      }
    }
    puts $summary $text
  }
}
close $summary
