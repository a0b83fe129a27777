# SCAN ORDER BY CLOCK LEAF
# Neighbours in a chain that hang on different leaves of the tree see the tree's
# skew and derates on their shift path, and each such pair costs hold buffers.
# Within every chain the flops of one leaf are therefore made neighbours. Leaves
# follow each other in the chain's order by location, and the flops of a leaf
# keep theirs. A synchroniser's two stages stay together, and the lockup latch
# and the clk_reg flops behind it keep their places.
set block [ord::get_db_block]
set synchronisers {u_req_sync u_ack_sync u_rst_core u_rst_reg}

proc synchroniser_of {inst} {
  foreach prefix $::synchronisers {
    if {[string first "$prefix." [$inst getName]] == 0} {
      return $prefix
    }
  }
  return ""
}

set moved 0
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [chain_stages $chain] stages
  set flops {}
  set tail {}
  foreach entry $stages {
    lassign $entry kind stage
    if {$kind eq "latch" || [llength $tail]} {
      lappend tail $stage
    } else {
      lappend flops $stage
    }
  }

  # Units of one flop, or of a synchroniser's two stages, grouped by leaf net.
  set units {}
  set index 0
  foreach flop $flops {
    set group [synchroniser_of $flop]
    if {$group ne "" && [llength $units] && [synchroniser_of [lindex $units end 1 end]] eq $group} {
      lset units end 1 [concat [lindex $units end 1] [list $flop]]
    } else {
      lappend units [list [[[$flop findITerm CLK] getNet] getName] [list $flop] $index]
    }
    incr index
  }
  set leaves [dict create]
  foreach unit $units {
    lassign $unit leaf members index
    dict lappend leaves $leaf [list $members $index]
  }
  set ordered {}
  dict for {leaf members} $leaves {
    set positions [lmap member $members {lindex $member 1}]
    lappend ordered [list [expr {double([tcl::mathop::+ {*}$positions]) / [llength $positions]}] $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $ordered] {
    foreach member [lindex $entry 1] {
      lappend order {*}[lindex $member 0]
    }
  }
  if {$order eq $flops} continue

  # RESTITCH
  # The chain keeps its input net and its end: the lockup latch, or the scan
  # output's port buffer. Buffers left on old shift paths are removed below.
  set net [[scan_input [lindex $flops 0]] getNet]
  if {[llength $tail]} {
    set end [scan_input [lindex $tail 0]]
  } else {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set end [[$iterm getInst] findITerm A]
      }
    }
  }
  foreach stage [concat $order [list $end]] {
    set input [expr {$stage eq $end ? $end : [scan_input $stage]}]
    $input disconnect
    $input connect $net
    if {$stage ne $end} {
      set net [[scan_output $stage] getNet]
    }
  }
  incr moved
}

# Buffers that drive nothing now.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
}
puts "scan: $moved chains ordered by clock leaf, $removed buffers removed"
