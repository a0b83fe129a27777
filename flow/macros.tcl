# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc macro_size {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Places snap down onto the 0.054 x 0.270 cell grid, which keeps the rows beside
# a macro whole. place_macro then puts the pins on their tracks, which can push a
# macro at the north or east edge a few nanometres out of the core; it then goes
# back by whole track pitches of 48 nm.
proc place_on_grid {inst x y orientation} {
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.270 + 1e-6) * 0.270}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  # The pins' wires leave on M5, whose tracks run 48 nm apart from 12 nm. The
  # macro moves by a few nanometres so that the nearest track outside its pin
  # edge lies 12 nm from it. A track on the pins themselves draws vias that come
  # too close to the fakeregfile's supply bars just behind them.
  set box [$inst getBBox]
  set pitch 48
  if {$orientation eq "MY"} {
    set shift [expr {-[$box xMax] % $pitch}]
  } else {
    set shift [expr {(24 - [$box xMin]) % $pitch}]
  }
  if {$shift > $pitch / 2} {
    set shift [expr {$shift - $pitch}]
  }
  if {[$box xMin] + $shift < [[$::block getCoreArea] xMin]} {
    incr shift $pitch
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex [$inst getLocation] 0] + $shift}] [lindex [$inst getLocation] 1]

  set box [$inst getBBox]
  set core [$::block getCoreArea]
  set back_x [expr {max(0, [$box xMax] - [$core xMax])}]
  set back_y [expr {max(0, [$box yMax] - [$core yMax])}]
  if {$back_x || $back_y} {
    set x [expr {double([$box xMin] - int(ceil(double($back_x) / $pitch)) * $pitch) / $::dbu}]
    set y [expr {double([$box yMin] - int(ceil(double($back_y) / $pitch)) * $pitch) / $::dbu}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  }
  $inst setPlacementStatus FIRM
}

# FIND
# Macros are found by their instance names. Every fakeram has its pins on its
# west edge in R0, so MY turns them east.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_loader\.u_mv_s(\d)_b(\d)_h(\d)\.} $name -> slot bank half]} {
    set moves($slot,$bank,$half) $inst
  } elseif {[regexp {u_loader\.u_st_s(\d)_b(\d)\.} $name -> slot bank]} {
    set stays($slot,$bank) $inst
  } elseif {[regexp {g_beam\\?\[(\d)\\?\]\.u_beam\.} $name -> slot]} {
    set beam($slot) $inst
  } elseif {[regexp {u_traceback\.u_bp(\d)\.} $name -> index]} {
    set backpointer($index) $inst
  } else {
    error "macros: no place for $name"
  }
}
if {[array size moves] != 8 || [array size stays] != 4 || [array size beam] != 2 || [array size backpointer] != 5} {
  error "macros: expected 8 moves, 4 stays, 2 beam and 5 backpointer macros"
}

# SCORE MEMORIES
# Slot 0's moves macros stand in the west column and slot 1's in the east one,
# pins toward the core across a channel. Bank 0 sits north and bank 1 south, which
# leaves a gap mid-column for the west pins. Each slot's stays macros sit against
# the north edge past the channel, pins toward the loader in the north centre.
set channel 20.0
set spacing 1.08
lassign [macro_size $moves(0,0,0)] moves_width moves_height
lassign [macro_size $stays(0,0)] stays_width stays_height

foreach slot {0 1} {
  if {$slot == 0} {
    set column_x $core_x0
    set stays_x [expr {$core_x0 + $moves_width + $channel}]
    set orientation MY
  } else {
    set column_x [expr {$core_x1 - $moves_width}]
    set stays_x [expr {$core_x1 - $moves_width - $channel - $stays_width}]
    set orientation R0
  }
  place_on_grid $moves($slot,0,0) $column_x [expr {$core_y1 - $moves_height}] $orientation
  place_on_grid $moves($slot,0,1) $column_x [expr {$core_y1 - 2 * $moves_height - $spacing}] $orientation
  place_on_grid $moves($slot,1,0) $column_x [expr {$core_y0 + $moves_height + $spacing}] $orientation
  place_on_grid $moves($slot,1,1) $column_x $core_y0 $orientation

  place_on_grid $stays($slot,0) $stays_x [expr {$core_y1 - $stays_height}] $orientation
  place_on_grid $stays($slot,1) $stays_x [expr {$core_y1 - 2 * $stays_height - $spacing}] $orientation
}

set west_gap [expr {$core_y1 - $core_y0 - 4 * $moves_height - 2 * $spacing}]
if {$west_gap < 8.0} {
  error [format "macros: the west column leaves %.1f um for the register port" $west_gap]
}

# BEAM MEMORIES
# Back to back in the north centre under the loader, pins outward to the expansion.
set loader_depth 40.0
lassign [macro_size $beam(0)] beam_width beam_height
set middle [expr {($core_x0 + $core_x1) / 2}]
set beam_y [expr {$core_y1 - $loader_depth - $beam_height}]
place_on_grid $beam(0) [expr {$middle - $beam_width - $spacing / 2}] $beam_y R0
place_on_grid $beam(1) [expr {$middle + $spacing / 2}] $beam_y MY

# BACKPOINTER MEMORIES
# A row along the south edge between the columns' channels: pairs 0-1 and 2-3 face
# each other across a channel, and macro 4 faces the east column's channel.
lassign [macro_size $backpointer(0)] bp_width bp_height
set band_x0 [expr {$core_x0 + $moves_width + $channel}]
set band_x1 [expr {$core_x1 - $moves_width - $channel}]
set bp_channel [expr {($band_x1 - $band_x0 - 5 * $bp_width - 2 * $spacing) / 3}]
if {$bp_channel < 6.0} {
  error [format "macros: the backpointer row leaves %.1f um channels" $bp_channel]
}
set x $band_x0
foreach index {0 1 2 3 4} orientation {MY R0 MY R0 MY} gap_after [list $bp_channel $spacing $bp_channel $spacing $bp_channel] {
  place_on_grid $backpointer($index) $x $core_y0 $orientation
  set x [expr {$x + $bp_width + $gap_after}]
}

# KEEP-OUTS
# Cells stay out of the strip in front of each pin edge, so that the pins' wires
# have room to leave the macro. The timing repairs may still put buffers there.
set keepout 6.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[$inst getOrient] eq "MY"} {
    set strip [list $x1 [$box yMin] [expr {$x1 + round($keepout * $dbu)}] [$box yMax]]
  } else {
    set strip [list [expr {$x0 - round($keepout * $dbu)}] [$box yMin] $x0 [$box yMax]]
  }
  set blockage [odb::dbBlockage_create $block {*}$strip]
  $blockage setSoft
}
