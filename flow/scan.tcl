# SCAN ENABLE
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# SWAP
# Every flop becomes its scan twin under the same name, so that checks still pair
# registers with the source. DFFHQNx1 to x3 map to SDFHx1 to x3, whose QN keeps
# the polarity. The chains are stitched by location after the first placement;
# until then each scan input is tied to its own flop's output, which loads it
# as a chain will.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} continue

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orientation
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  if {[dict get $nets QN] eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
  incr swapped
}

global_connect
puts "scan: $swapped flops swapped to scan flops"

# LEFT OVER
set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "scan: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}
