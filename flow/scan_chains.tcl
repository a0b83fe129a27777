set block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# The port that clocks a pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Whether a flop's output reaches another flop's data input, directly or
# through a few inverters or buffers.
proc feeds {from to} {
  set source [[$from findITerm QN] getNet]
  set net [[$to findITerm D] getNet]

  # Back from the data pin through the buffers and inverters that repair put
  # on a long hop.
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[$net getId] == [$source getId]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domain(clk_core) {}
set domain(clk_reg) {}
foreach flop $flops {
  set port [clock_port [$flop findITerm CLK]]
  if {![info exists domain($port)]} {
    error "scan: [$flop getName] is clocked from '$port', not clk_core or clk_reg"
  }
  lappend domain($port) $flop
}

# SYNCHRONISERS
# A first stage is always followed by its own second stage, so that no chain
# ends on it and its output reaches no other flop.
set second_stage {}
foreach prefix {u_req_sync u_ack_sync u_rst_core u_rst_reg} {
  set pair {}
  foreach flop $flops {
    if {[string first "$prefix." [$flop getName]] == 0} {
      lappend pair $flop
    }
  }
  if {[llength $pair] != 2} {
    error "scan: $prefix has [llength $pair] flops, not 2"
  }
  lassign $pair first second
  if {![feeds $first $second]} {
    lassign $pair second first
  }
  if {![feeds $first $second]} {
    error "scan: the stages of $prefix do not feed each other"
  }
  dict set second_stage [$first getName] $second
}

# Units are single flops, or a synchroniser's two stages, placed at the first.
proc units_of {flops} {
  set units {}
  set skip {}
  foreach second [dict values $::second_stage] {
    lappend skip [$second getName]
  }
  foreach flop $flops {
    set name [$flop getName]
    if {$name in $skip} continue
    set members [list $flop]
    if {[dict exists $::second_stage $name]} {
      lappend members [dict get $::second_stage $name]
    }
    lappend units [concat [centre $flop] [list $members]]
  }
  return $units
}

# CHAIN LENGTHS
# Every chain has the same length within one flop. The clk_reg flops sit at the
# tail of chain 0, behind a lockup latch.
set total [llength $flops]
set register_flops [llength $domain(clk_reg)]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length($chain) [expr {$total / $chains + ($chain < $total % $chains)}]
  set core_length($chain) $length($chain)
}
set core_length(0) [expr {$length(0) - $register_flops}]

# CHAINS BY PIN
# Chains take vertical strips of the core flops from west to east in the order
# of their scan pins, which keeps the stubs to the pins short.
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$pin eq "NULL" || $out eq "NULL"} {
    error "scan: no scan_in or scan_out port for chain $chain"
  }
  lappend order [list $chain [[$pin getBBox] xMin]]
}
set order [lsort -integer -index 1 $order]
set register_chain 0

# STRIPS
set units [lsort -integer -index 0 [units_of $domain(clk_core)]]
set index 0
foreach entry $order {
  set chain [lindex $entry 0]
  set members {}
  set count 0
  while {$count < $core_length($chain) && $index < [llength $units]} {
    set unit [lindex $units $index]
    set size [llength [lindex $unit 2]]
    if {$count + $size > $core_length($chain)} {
      # A pair does not fit: take the next single flop first.
      set next $index
      while {$next < [llength $units] && [llength [lindex $units $next 2]] > 1} {
        incr next
      }
      if {$next == [llength $units]} {
        error "scan: no single flop left to close chain $chain"
      }
      set unit [lindex $units $next]
      set units [lreplace $units $next $next]
      set units [linsert $units $index $unit]
      set size 1
    }
    lappend members $unit
    incr count $size
    incr index
  }
  set strip($chain) $members
}
if {$index != [llength $units]} {
  error "scan: [expr {[llength $units] - $index}] core flops left over"
}

# ORDER IN A STRIP
# Up the west half of the strip and down the east half, so that both ends lie
# at the south edge.
proc serpentine {units} {
  set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach unit $units {
    if {[lindex $unit 0] < $middle} {
      lappend up $unit
    } else {
      lappend down $unit
    }
  }
  set path [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]]
  set flops {}
  foreach unit $path {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set stages($chain) [serpentine $strip($chain)]
}

# STITCH
proc stitch {chain stages} {
  set block $::block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach stage $stages {
    set input [scan_input $stage]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    set net [[scan_output $stage] getNet]
  }

  # The scan output's port buffer takes the last stage in place of its tie cell.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# LOCKUP LATCH
# The latch holds the last clk_core flop's output while the clock is high, so
# the clk_reg flops behind it can be clocked later in shift than the clk_core
# tree without a hold race. It takes the ungated clk_core.
set last_core [lindex $stages($register_chain) end]
set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
$lockup setLocation {*}[$last_core getLocation]
$lockup setPlacementStatus PLACED
[$lockup findITerm CLK] connect [[$block findBTerm clk_core] getNet]
[$lockup findITerm Q] connect [odb::dbNet_create $block scan_lockup_q]

set register_units [lsort -integer -index 1 [units_of $domain(clk_reg)]]
set register_stages {}
foreach unit $register_units {
  lappend register_stages {*}[lindex $unit 2]
}
lappend stages($register_chain) $lockup {*}$register_stages

for {set chain 0} {$chain < $chains} {incr chain} {
  stitch $chain $stages($chain)
}
global_connect

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {[llength $stages($chain)] - ($chain == $register_chain)}]
}
puts "scan: [llength $flops] flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
