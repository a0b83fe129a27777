# DIE AND CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Free stretches of an edge: the spans between the macros that touch it.
proc free_spans {touching low high} {
  set spans {}
  set at $low
  foreach box [lsort -integer -index 0 $touching] {
    lassign $box start end
    if {$start > $at} {
      lappend spans [list $at $start]
    }
    set at [expr {max($at, $end)}]
  }
  if {$high > $at} {
    lappend spans [list $at $high]
  }
  return $spans
}

# Pins spread evenly over a span, snapped to the tracks, which M4 and M5 both
# have 48 nm apart from 12 nm.
proc spread_pins {pins layer from to side} {
  set offset 0.012
  set pitch 0.048
  set count [llength $pins]
  set step [expr {max(1, int(($to - $from) / $count / $pitch)) * $pitch}]
  set start [expr {($from + $to) / 2 - $step * ($count - 1) / 2}]
  set index 0
  foreach pin $pins {
    set along [expr {$offset + round(($start + $index * $step - $offset) / $pitch) * $pitch}]
    switch $side {
      north { set location [list $along $::die_y1] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# MACROS ALONG THE EDGES
# Macros snap to their pins' tracks, so they may stand up to a track pitch off
# the core's edge.
set near [expr {$dbu * 1}]
set north_touching {}
set south_touching {}
set west_touching {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] >= $core_y1 - $near} { lappend north_touching [list [$box xMin] [$box xMax]] }
  if {[$box yMin] <= $core_y0 + $near} { lappend south_touching [list [$box xMin] [$box xMax]] }
  if {[$box xMin] <= $core_x0 + $near} { lappend west_touching [list [$box yMin] [$box yMax]] }
}

# NORTH
# The streams follow the spine router's frozen order, west to east, over the
# widest free stretch between the stays macros.
set north_pins {sc_valid sc_ready sc_start sc_slot sc_first sc_last sc_head sc_tail}
lappend north_pins {*}[bus sc_tag 16] {*}[bus sc_data 320] {*}[bus bs_data 64] \
  {*}[bus bs_count 6] {*}[bus bs_tag 16] bs_slot bs_last bs_valid bs_ready

set widest {0 0}
foreach span [free_spans $north_touching $core_x0 $core_x1] {
  if {[lindex $span 1] - [lindex $span 0] > [lindex $widest 1] - [lindex $widest 0]} {
    set widest $span
  }
}
set edge_margin 5.0
spread_pins $north_pins M5 \
  [expr {double([lindex $widest 0]) / $dbu + $edge_margin}] \
  [expr {double([lindex $widest 1]) / $dbu - $edge_margin}] north

# WEST
# The register port, resets and clocks share the gap in the middle of the west
# column, with the clocks at its centre.
set west_pins [concat [bus reg_wdata 32] [bus reg_addr 16] reg_write reg_req \
  rst_reg_n clk_reg clk_core rst_core_n reg_ack [bus reg_rdata 32]]

set gap {0 0}
foreach span [free_spans $west_touching $core_y0 $core_y1] {
  if {[lindex $span 1] - [lindex $span 0] > [lindex $gap 1] - [lindex $gap 0]} {
    set gap $span
  }
}
spread_pins $west_pins M4 \
  [expr {double([lindex $gap 0]) / $dbu + 1.0}] \
  [expr {double([lindex $gap 1]) / $dbu - 1.0}] west

# SOUTH
# Test pins share the channels between the backpointer macros, each chain's input
# beside its output. The first and last stretches are the columns' channels, and
# the slits between macros placed back to back have no room for a wire.
set channels {}
foreach span [lrange [free_spans $south_touching $core_x0 $core_x1] 1 end-1] {
  if {[lindex $span 1] - [lindex $span 0] >= 4 * $dbu} {
    lappend channels $span
  }
}
if {![llength $channels]} {
  error "pins: no channel between the backpointer macros for the scan pins"
}

set chains 16
set per_channel [expr {int(ceil(double($chains) / [llength $channels]))}]
set chain 0
foreach span $channels {
  set group {}
  if {$chain == 0} {
    set group {scan_en scan_mode}
  }
  for {set last [expr {min($chain + $per_channel, $chains)}]} {$chain < $last} {incr chain} {
    lappend group "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  spread_pins $group M5 \
    [expr {double([lindex $span 0]) / $dbu + 1.0}] \
    [expr {double([lindex $span 1]) / $dbu - 1.0}] south
}
