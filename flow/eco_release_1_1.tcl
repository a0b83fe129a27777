# RELEASE 1.1 ON THE SPARE CELLS
# Sticky drop flags in STATUS bits 7:6 and the revision 0x11 in PARAMS bits
# 23:16. Nets are found from the pins of named registers where one exists, and
# otherwise by their names in release 1.0's netlist, which the base digest pins.
# Each such net is checked against the cell that should drive it.
proc pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is unconnected"
  }
  return $net
}

proc named_net {name driver_master} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match $driver_master [[[$driver getInst] getMaster] getName]]} {
    error "eco: net $name is not driven by $driver_master"
  }
  return $net
}

# Moves one pin of a cell onto a net. A spare's pin leaves its tie net. The
# spares and their tie nets stay dont_touch for later repairs.
proc wire {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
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
  dict set ::eco_cells $inst_name 1
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::eco_nets $name 1
  return $net
}

# SCORE LOADER NETS
# The open-step gate's clock, the next values of the open-step registers and the
# core reset, which the discard flags take as their next value.
set open_clk   [pin_net u_loader.u_open_gate.u_icg GCLK]
set drop_next  [pin_net {u_loader.cur_drop$_DFF_P_} D]
set slot_next  [pin_net {u_loader.cur_slot$_DFF_P_} D]
set core_reset [pin_net {u_loader.g_state_slot[0].discard_flag$_DFF_P_} D]

# REGISTER BLOCK NETS
# The write flag and the word decodes of the read multiplexer.
set req_write     [named_net net10692 BUF*]
set req_read      [named_net net1218 INV*]
set not_status    [named_net u_registers._0265_ NAND2*]
set params_word   [named_net u_registers._0288_ AND4*]

# DROP FLAGS
# Each flag is a spare flop on the open-step gate, next to the open-step
# registers. Its next value is (flag and not reset) or (drop and slot match).
# Flop QN is the flag inverted, so the NOR of QN and reset gives the first term.
# The drop term for slot 0 takes the slot inverted, and cur_slot's next value
# is the slot with reset applied, which the drop term already carries.
set flag_clusters {20 19}
set chain_links {
  {u_loader.cur_drop$_DFF_P_ u_loader.cur_slot$_DFF_P_}
  {u_loader.wr_moves_q[70]$_DFF_P_ u_loader.wr_moves_q[69]$_DFF_P_}
}
set slot_match [list [new_net eco_slot0_match] $slot_next]
wire spare_20_inv_0 A $slot_next
wire spare_20_inv_0 Y [lindex $slot_match 0]

set flag_local {}
foreach slot {0 1} cluster $flag_clusters link $chain_links {
  set flop spare_${cluster}_flop
  set flag_n [new_net eco_drop_flag${slot}_n]
  set hold_term [new_net eco_drop_flag${slot}_hold]
  set flag_next [new_net eco_drop_flag${slot}_next]

  wire $flop CLK $open_clk
  wire $flop QN $flag_n
  wire spare_${cluster}_nor2_0 A $flag_n
  wire spare_${cluster}_nor2_0 B $core_reset
  wire spare_${cluster}_nor2_0 Y $hold_term
  wire spare_${cluster}_ao22_0 A1 $hold_term
  wire spare_${cluster}_ao22_0 A2 $hold_term
  wire spare_${cluster}_ao22_0 B1 $drop_next
  wire spare_${cluster}_ao22_0 B2 [lindex $slot_match $slot]
  wire spare_${cluster}_ao22_0 Y $flag_next
  wire $flop D $flag_next

  # Scan: the flop joins the chain of its neighbours, between two flops that
  # follow each other there.
  lassign $link before after
  wire $flop SE [pin_net $before SE]
  wire $flop SI [pin_net $after SI]
  wire $after SI $flag_n

  # The flag itself, for the read path.
  set flag [new_net eco_drop_flag${slot}]
  wire spare_${cluster}_inv_1 A $flag_n
  wire spare_${cluster}_inv_1 Y $flag
  lappend flag_local $flag
}

# HOLD ON A SCAN INPUT
# Slot 1's flop takes its scan input from a flop on another gated branch, whose
# clock arrives before the open-step gate's. That left 1.9 ps of hold at FF, so
# two spare inverters in series delay the scan input.
set scan_in [pin_net spare_19_flop SI]
set scan_in_n [new_net eco_drop_flag1_scan_n]
set scan_in_late [new_net eco_drop_flag1_scan]
wire spare_19_inv_0 A $scan_in
wire spare_19_inv_0 Y $scan_in_n
wire spare_19_inv_2 A $scan_in_n
wire spare_19_inv_2 Y $scan_in_late
wire spare_19_flop SI $scan_in_late

# REPEATERS
# The flags cross about 200 um to the register block. An inverter pair halfway,
# in the cluster north-east of the read data registers, splits each run.
set flag_far {}
foreach slot {0 1} flag $flag_local first {0 2} {
  set middle [new_net eco_drop_flag${slot}_mid_n]
  set far [new_net eco_drop_flag${slot}_far]
  wire spare_6_inv_$first A $flag
  wire spare_6_inv_$first Y $middle
  wire spare_6_inv_[expr {$first + 1}] A $middle
  wire spare_6_inv_[expr {$first + 1}] Y $far
  lappend flag_far $far
}

# READ DATA
# Beside the read data registers. A read of STATUS ORs each flag into its bit,
# and a read of PARAMS ORs the revision's set bits, 16 and 20, into theirs.
# Each gate's second AND term takes the old next value on both inputs.
set status_read [new_net eco_status_read]
wire spare_4_nor2_0 A $req_write
wire spare_4_nor2_0 B $not_status
wire spare_4_nor2_0 Y $status_read

foreach bit {6 7} flag $flag_far gate {spare_4_ao22_0 spare_4_ao22_1} {
  set register "u_registers.rdata_core\[$bit\]\$_DFF_P_"
  set old_next [pin_net $register D]
  set new_next [new_net eco_rdata${bit}_next]
  wire $gate A1 $status_read
  wire $gate A2 $flag
  wire $gate B1 $old_next
  wire $gate B2 $old_next
  wire $gate Y $new_next
  wire $register D $new_next
}

foreach bit {16 20} gate {spare_4_aoi22_0 spare_4_aoi22_1} inverter {spare_4_inv_0 spare_4_inv_1} {
  set register "u_registers.rdata_core\[$bit\]\$_DFF_P_"
  set old_next [pin_net $register D]
  set new_next_n [new_net eco_rdata${bit}_next_n]
  set new_next [new_net eco_rdata${bit}_next]
  wire $gate A1 $req_read
  wire $gate A2 $params_word
  wire $gate B1 $old_next
  wire $gate B2 $old_next
  wire $gate Y $new_next_n
  wire $inverter A $new_next_n
  wire $inverter Y $new_next
  wire $register D $new_next
}
