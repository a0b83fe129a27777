# RESET OUTPUTS ON THE SPARE CELLS
# bs_valid, reg_ack and reg_rdata are flops cleared by the synchronous reset,
# which acts one edge after the synchroniser raises rst. This change gates each
# port with its domain's rst on a spare gate, as sc_ready already is, so that
# the port is low (0) from the first cycle of the reset:
#
#   port = Q and not rst = NOR(QN, rst)
#
# Each flop drives its port through an inverter on QN and a port buffer. The
# port buffer's input moves to a spare NOR2 (or an AOI22 used as one) whose
# inputs are the flop's QN and rst. The inverter keeps its other loads, so the
# block's own logic still reads the flop itself. The change is written for any
# layout of the block's flow (releases 1.0 and 1.1 and the 1.333 GHz grade):
# it finds its nets from the pins of named registers and checks each against
# the cells that should drive it.

proc reset_eco_error {message} {
  error "eco: $message"
}

# Moves one pin of a cell onto a net. A spare's pin leaves its tie net. The
# spares and their tie nets stay dont_touch for later changes.
proc reset_eco_wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    reset_eco_error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::eco_nets [$old getName] 1
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  dict set ::eco_nets [$net getName] 1
  dict set ::eco_cells [$inst getName] 1
}

proc reset_eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    reset_eco_error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::eco_nets $name 1
  return $net
}

proc reset_eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reset_eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc reset_eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  reset_eco_error "[$inst getName] has no output"
}

# REGISTERS
# The flops by their names in synthesis, without the escapes of the database.
set reset_eco_flops [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_reg_port\.reg_rdata\[(\d+)\]\$} $name -> bit]} {
    dict lappend reset_eco_flops "reg_rdata\[$bit\]" $inst
  } elseif {[regexp {^u_reg_port\.reg_ack\$} $name]} {
    dict lappend reset_eco_flops reg_ack $inst
  } elseif {[regexp {^u_packer\.bs_valid\$} $name]} {
    dict lappend reset_eco_flops bs_valid $inst
  } elseif {[regexp {^u_rst_reg\.rst_n_sync\$} $name]} {
    dict lappend reset_eco_flops rst_reg $inst
  } elseif {[regexp {^u_rst_core\.rst_n_sync\$} $name]} {
    dict lappend reset_eco_flops rst_core $inst
  }
}

set reset_eco_ports [list bs_valid core reg_ack reg]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend reset_eco_ports "reg_rdata\[$bit\]" reg
}
foreach key [concat [dict keys [dict create {*}$reset_eco_ports]] rst_reg rst_core] {
  if {![dict exists $reset_eco_flops $key] || [llength [dict get $reset_eco_flops $key]] != 1} {
    reset_eco_error "no single register for $key"
  }
  set flop [lindex [dict get $reset_eco_flops $key] 0]
  if {![string match SDFH* [[$flop getMaster] getName]] || [$flop findITerm QN] eq "NULL"} {
    reset_eco_error "[$flop getName] is not a scan flop with QN"
  }
}

# PORT PATHS
# Each port net is driven by a port buffer, whose input is an inverter on the
# flop's QN. Anything else stops the change.
set reset_eco_paths [dict create]
foreach {port domain} $reset_eco_ports {
  set flop [lindex [dict get $reset_eco_flops $port] 0]
  set flop_qn [[$flop findITerm QN] getNet]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    reset_eco_error "no port $port"
  }
  set port_net [$bterm getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$port_net getITerms]] != 1} {
    reset_eco_error "port $port is not driven by one port buffer alone"
  }
  set buffer [[lindex $drivers 0] getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    reset_eco_error "port $port is driven by [[$buffer getMaster] getName], not a buffer"
  }
  set buffer_in [[$buffer findITerm A] getNet]
  set inverter_out [$buffer_in getFirstOutput]
  if {$inverter_out eq "NULL"} {
    reset_eco_error "the port buffer of $port has an undriven input"
  }
  set inverter [$inverter_out getInst]
  if {![string match INV* [[$inverter getMaster] getName]] || [[$inverter findITerm A] getNet] ne $flop_qn} {
    reset_eco_error "the port buffer of $port is not fed by an inverter on [$flop getName]/QN"
  }
  dict set reset_eco_paths $port [dict create domain $domain flop $flop qn $flop_qn buffer $buffer \
    old_net $buffer_in]
}

# RESET NETS
# Every net of the reset tree that carries rst itself: from the synchroniser's
# QN (rst is its inverse) through buffers and inverters, each with its depth in
# the tree and the place of its driver. The synchroniser's own output is left
# out, so that no new wire loads it.
proc reset_eco_tree {net polarity depth} {
  set found {}
  set driver [[$net getFirstOutput] getInst]
  if {$polarity && ![string match SDF* [[$driver getMaster] getName]]} {
    lappend found [list $net $depth [reset_eco_centre $driver]]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} continue
    set next [[reset_eco_output $inst] getNet]
    if {$next eq "NULL"} continue
    lappend found {*}[reset_eco_tree $next [expr {[string match INV* $master] ? !$polarity : $polarity}] \
      [expr {$depth + 1}]]
  }
  return $found
}
set reset_eco_rst [dict create]
foreach domain {core reg} {
  set sync [lindex [dict get $reset_eco_flops rst_$domain] 0]
  dict set reset_eco_rst $domain [reset_eco_tree [[$sync findITerm QN] getNet] 1 0]
}

# The gates take rst from the shallowest nets of the tree that carry it, the
# nearest of those: the reset tree is built to reach every flop within the
# period, and its deep leaves arrive too late for an output budget (on the
# 1.333 GHz grade's layout a leaf near bs_valid missed it by 156 ps).
proc reset_eco_source_rst {domain place} {
  set best {}
  foreach entry [dict get $::reset_eco_rst $domain] {
    lassign $entry net depth at
    set rank [list $depth [reset_eco_distance $place $at]]
    if {$best eq "" || [lindex $rank 0] < [lindex $best 1 0] ||
        ([lindex $rank 0] == [lindex $best 1 0] && [lindex $rank 1] < [lindex $best 1 1])} {
      set best [list $net $rank]
    }
  }
  if {$best eq ""} {
    reset_eco_error "no buffered net of the $domain reset tree"
  }
  return [lindex $best 0]
}

# FREE SPARES
# A spare is free while every input hangs on its cluster's tie net. A NOR2 or
# an AOI22 gives the gate; an INVx2 or a NAND2 gives an inverter.
set reset_eco_gates {}
set reset_eco_inverters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_(nor2|aoi22|inv|nand2)_(\d+)$} $name -> cluster kind index]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp "^spare_${cluster}_(low|high)\$" [$net getName]]} {
      set free 0
    }
  }
  if {[[reset_eco_output $inst] getNet] ne "NULL" && [llength [[[reset_eco_output $inst] getNet] getITerms]] > 1} {
    set free 0
  }
  if {!$free} continue
  if {$kind in {nor2 aoi22}} {
    lappend reset_eco_gates [list $inst $cluster [reset_eco_centre $inst]]
  } else {
    # Taken in the order of their index, an inverter before the NAND2 of the
    # same index: in a cluster whose inverters are all free, inv_0 and nand2_0.
    dict lappend reset_eco_inverters $cluster [list [expr {$kind eq "inv" ? 0 : 1}] $index $inst]
  }
}
foreach cluster [dict keys $reset_eco_inverters] {
  dict set reset_eco_inverters $cluster [lmap entry [lsort -index 1 -integer [lsort -index 0 -integer \
    [dict get $reset_eco_inverters $cluster]]] {lindex $entry 2}]
}

# ASSIGNMENT
# Each port takes the free gate that adds the least wire: from its flop to the
# gate and on to its port buffer. Pairs are taken cheapest first, ties broken by
# names, so that the assignment is the same on every run.
set reset_eco_pairs {}
foreach {port domain} $reset_eco_ports {
  set path [dict get $reset_eco_paths $port]
  set flop_at [reset_eco_centre [dict get $path flop]]
  set buffer_at [reset_eco_centre [dict get $path buffer]]
  foreach gate $reset_eco_gates {
    lassign $gate inst cluster at
    set cost [expr {[reset_eco_distance $flop_at $at] + [reset_eco_distance $at $buffer_at]}]
    lappend reset_eco_pairs [list $cost $port [$inst getName]]
  }
}
set reset_eco_pairs [lsort -index 0 -integer [lsort -index 2 [lsort -index 1 $reset_eco_pairs]]]
set reset_eco_assigned [dict create]
set reset_eco_taken [dict create]
foreach pair $reset_eco_pairs {
  lassign $pair cost port gate
  if {[dict exists $reset_eco_assigned $port] || [dict exists $reset_eco_taken $gate]} continue
  dict set reset_eco_assigned $port [list $gate $cost]
  dict set reset_eco_taken $gate $port
}
foreach {port domain} $reset_eco_ports {
  if {![dict exists $reset_eco_assigned $port]} {
    reset_eco_error "no free spare gate left for $port"
  }
}

# RESET IN EACH CLUSTER
# A cluster that gates several ports takes rst through a pair of its own
# inverters, fed from the tree as above; a cluster that gates one port takes
# that net directly.
set reset_eco_cluster_ports [dict create]
foreach {port domain} $reset_eco_ports {
  set gate [$block findInst [lindex [dict get $reset_eco_assigned $port] 0]]
  regexp {^spare_(\d+)_} [$gate getName] -> cluster
  dict lappend reset_eco_cluster_ports "$domain $cluster" $port
}
set reset_eco_cluster_rst [dict create]
foreach key [lsort -dictionary [dict keys $reset_eco_cluster_ports]] {
  lassign $key domain cluster
  set ports [dict get $reset_eco_cluster_ports $key]
  set first [$block findInst [lindex [dict get $reset_eco_assigned [lindex $ports 0]] 0]]
  set source [reset_eco_source_rst $domain [reset_eco_centre $first]]
  if {[llength $ports] == 1} {
    dict set reset_eco_cluster_rst $key $source
    continue
  }
  set inverters {}
  if {[dict exists $reset_eco_inverters $cluster]} {
    set inverters [dict get $reset_eco_inverters $cluster]
  }
  if {[llength $inverters] < 2} {
    reset_eco_error "cluster $cluster has no two free inverters for the $domain reset"
  }
  dict set reset_eco_inverters $cluster [lrange $inverters 2 end]
  set local_n [reset_eco_new_net eco_rst_${domain}_${cluster}_n]
  set local [reset_eco_new_net eco_rst_${domain}_${cluster}]
  foreach inverter [lrange $inverters 0 1] inverter_in [list $source $local_n] inverter_out [list $local_n $local] {
    foreach iterm [$inverter getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        reset_eco_wire $inverter [[$iterm getMTerm] getName] $inverter_in
      }
    }
    reset_eco_wire $inverter [[[reset_eco_output $inverter] getMTerm] getName] $inverter_out
  }
  dict set reset_eco_cluster_rst $key $local
}

# GATES
# NOR2: A the flop's QN, B rst. AOI22 as a NOR: A1 and A2 the flop's QN, B1 and
# B2 rst. The port buffer then reads the gate.
foreach {port domain} $reset_eco_ports {
  set path [dict get $reset_eco_paths $port]
  set gate [$block findInst [lindex [dict get $reset_eco_assigned $port] 0]]
  regexp {^spare_(\d+)_} [$gate getName] -> cluster
  set rst [dict get $reset_eco_cluster_rst "$domain $cluster"]
  set gated [reset_eco_new_net eco_[string map {[ "" ] ""} $port]_gated]
  if {[string match *_nor2_* [$gate getName]]} {
    reset_eco_wire $gate A [dict get $path qn]
    reset_eco_wire $gate B $rst
  } else {
    reset_eco_wire $gate A1 [dict get $path qn]
    reset_eco_wire $gate A2 [dict get $path qn]
    reset_eco_wire $gate B1 $rst
    reset_eco_wire $gate B2 $rst
  }
  reset_eco_wire $gate Y $gated
  reset_eco_wire [dict get $path buffer] A $gated
  puts [format "eco: %-14s %-20s %5.1f um of added wire, rst from %s" $port [$gate getName] \
    [expr {[lindex [dict get $reset_eco_assigned $port] 1] / double([$block getDbUnitsPerMicron])}] [$rst getName]]
}
