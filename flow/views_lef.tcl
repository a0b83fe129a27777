read_db $::env(VIEWS_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef_out $::env(VIEWS_OUT)

# ABSTRACT
# Every routing layer is blocked over the whole block. The signal pins and the
# outline come from the layout.
write_abstract_lef -bloat_occupied_layers $lef_out.raw
set input [open $lef_out.raw]
set lines [split [string trimright [read $input] \n] \n]
close $input
file delete $lef_out.raw

# SUPPLY PINS
# The abstract gives the supply pins no shapes, or only some, so they are
# written again from the straps that the top connects to, M8 and M9.
proc microns {value} {
  regsub {\.?0+$} [format %.4f [expr {double($value) / $::dbu}]] ""
}

set supply_pins {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set rectangles {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      lappend rectangles [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $rectangles]} {
    error "views_lef: [$net getName] has no strap on M8 or M9"
  }
  set pin [list "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE [$net getSigType] ;" "    PORT"]
  set last_layer ""
  foreach rectangle [lsort -dictionary $rectangles] {
    lassign $rectangle layer x0 y0 x1 y1
    if {$layer ne $last_layer} {
      lappend pin "      LAYER $layer ;"
      set last_layer $layer
    }
    lappend pin "        RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
  }
  lappend pin "    END" "  END [$net getName]"
  dict set supply_pins [$net getName] $pin
  puts [format "views_lef: %s with %d straps on M8 and M9" [$net getName] [llength $rectangles]]
}

# REWRITE
# The abstract's own supply pins are dropped, the new ones go ahead of the
# obstructions, and the tool's header line is left out so that rebuilt views
# compare equal. M8 and M9 hold nothing but the supply straps, so they get no
# obstruction: the top's straps then join the pins in line across the edge.
set output {}
set skipping ""
set in_obstructions 0
set open_layer 0
foreach line $lines {
  if {[string match "#*" $line]} continue
  if {$in_obstructions} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set open_layer [expr {$layer in {M8 M9}}]
    } elseif {[string trim $line] eq "END"} {
      set in_obstructions 0
      set open_layer 0
    }
    if {$open_layer} continue
  }
  if {$skipping ne ""} {
    if {[string trim $line] eq "END $skipping"} {
      set skipping ""
    }
    continue
  }
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name] && [dict exists $supply_pins $name]} {
    set skipping $name
    continue
  }
  if {[string trim $line] eq "OBS"} {
    foreach {name pin} $supply_pins {
      lappend output {*}$pin
    }
    set supply_pins {}
    set in_obstructions 1
  }
  lappend output $line
}
if {[dict size $supply_pins]} {
  error "views_lef: the abstract has no obstructions to place the supply pins before"
}

set file [open $lef_out w]
puts $file [join $output \n]
close $file
