# SPARE CELLS
# Spares for later metal-only changes are added once the chains are stitched, so
# that no chain takes them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NAND2 inputs are tied high and all others low, so that a NAND2 or NOR2 with
# one input rewired is already an inverter. The flop's clock is tied low too,
# because a dont_touch flop on a clock net stops the tree builder.
set spare_pitch 40.0                      ;# um
set spare_cluster {
  INVx2_ASAP7_75t_L   4 low  inv
  NAND2x1_ASAP7_75t_L 4 high nand2
  NOR2x1_ASAP7_75t_L  4 low  nor2
  AOI22x1_ASAP7_75t_L 2 low  aoi22
  AO22x1_ASAP7_75t_L  2 low  ao22
  SDFHx1_ASAP7_75t_L  1 low  flop
}

# CLUSTER LAYOUT
# The two tie cells and the gates are set out in lines of about 40 sites, a row
# apart, and the detailed placer legalises them afterwards.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set line_width [expr {40 * $site_width}]
set members {TIEHIx1_ASAP7_75t_L 1 high tie_high TIELOx1_ASAP7_75t_L 1 low tie_low}
lappend members {*}$spare_cluster

set layout {}
set x 0
set y 0
set cluster_width 0
foreach {master_name count value kind} $members {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$x + [$master getWidth] > $line_width} {
      set x 0
      incr y $row_height
    }
    set name [expr {$count > 1 ? "${kind}_$index" : $kind}]
    lappend layout [list $master $name $value $x $y]
    incr x [$master getWidth]
    set cluster_width [expr {max($cluster_width, $x)}]
  }
}
set cluster_height [expr {$y + $row_height}]

# FREE AREA
# Rows already stop short of every macro and its halo. Macros and placement
# blockages, the keep-outs in front of the macro pins among them, are avoided too.
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [list 0 0 0 0]
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend obstacles [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
                          [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}

proc cluster_fits {x0 y0} {
  set x1 [expr {$x0 + $::cluster_width}]
  set y1 [expr {$y0 + $::cluster_height}]
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  for {set y $y0} {$y < $y1} {incr y $::row_height} {
    set covered 0
    if {[dict exists $::rows_at $y]} {
      foreach span [dict get $::rows_at $y] {
        if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# GRID
# The grid divides the core into equal cells of about the pitch and takes their
# centres. A cluster that does not fit at its point takes the nearest free place
# within a quarter pitch, and a point deep in a macro gets none.
set core [$block getCoreArea]
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set grid_rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $grid_rows}]
set search [expr {round($spare_pitch * $dbu / 4)}]
set search_step [expr {4 * $row_height}]

set places {}
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set centre_y [expr {[$core yMin] + ($row_index + 0.5) * $step_y}]
    set best ""
    set best_distance 0
    for {set dy -$search} {$dy <= $search} {incr dy $search_step} {
      for {set dx -$search} {$dx <= $search} {incr dx $search_step} {
        set distance [expr {abs($dx) + abs($dy)}]
        if {$best ne "" && $distance >= $best_distance} continue
        set x [expr {round(($centre_x + $dx - $cluster_width / 2.0 - [$core xMin]) / $site_width) * $site_width \
                       + [$core xMin]}]
        set y [expr {round(($centre_y + $dy - $cluster_height / 2.0 - [$core yMin]) / $row_height) * $row_height \
                       + [$core yMin]}]
        if {[cluster_fits $x $y]} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      lappend places $best
    }
  }
}
if {![llength $places]} {
  error "spares: no free place on the grid"
}

# CLUSTERS
set cluster 0
set spares {}
set counts [dict create]
foreach place $places {
  lassign $place x0 y0
  set tie_nets [dict create]
  foreach entry $layout {
    lassign $entry master name value x y
    set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
    $inst setLocation [expr {$x0 + $x}] [expr {$y0 + $y}]
    $inst setPlacementStatus PLACED
    lappend spares $inst
    if {[string match tie_* $name]} {
      set net [odb::dbNet_create $block spare_${cluster}_$value]
      [$inst getFirstOutput] connect $net
      dict set tie_nets $value $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $tie_nets $value]
      }
    }
    dict incr counts [regsub {_\d+$} $name ""]
  }
  incr cluster
}
global_connect

# The resizer and the later repairs must leave the spares and their tie nets.
foreach inst $spares {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}

set summary {}
dict for {kind count} $counts {
  lappend summary "$count $kind"
}
puts [format "spares: %d clusters of %d grid points, %d cells with %d tie cells (%s)" $cluster \
  [expr {$columns * $grid_rows}] [expr {[llength $spares] - 2 * $cluster}] [expr {2 * $cluster}] [join $summary ", "]]
