read_db $::env(VIEWS_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS BY EDGE
# Each signal pin is taken at the centre of its shape and put on the nearest
# die edge. Edges run west to east and south to north.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "pin_order: [$bterm getName] has [llength $bpins] pins, not one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
                 west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
                  [[$box getTechLayer] getName] $x $y]
}

set file [open $::env(VIEWS_OUT) w]
puts $file "pin,direction,edge,layer,x_um,y_um"
foreach edge {north east south west} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer \
                  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $file
puts "pin_order: [llength $rows] pins"
