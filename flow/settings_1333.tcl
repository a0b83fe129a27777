# SYNCHRONISERS
# Each synchroniser's first stage is put beside its second, so that the
# metastable node has the shortest wire and the most settling time. The second
# stage stays where placement put it, near its loads.
set synchroniser_stages {
  u_rst_core.rst_n_meta u_rst_core.rst_n_sync
  u_rst_reg.rst_n_meta  u_rst_reg.rst_n_sync
  u_req_sync.meta       u_req_sync.q
  u_ack_sync.meta       u_ack_sync.q
}

proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$name\$*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "settings: [llength $found] registers named $name"
  }
  lindex $found 0
}

proc pair_synchronisers {} {
  foreach {first second} $::synchroniser_stages {
    set meta [find_register $first]
    set sync [find_register $second]
    lassign [$sync getLocation] x y
    set width [[$meta getMaster] getWidth]
    $meta setLocation [expr {$x - $width}] $y
    $meta setPlacementStatus PLACED
  }
}

proc hook_place_global {} {
  pair_synchronisers
}

proc hook_place_repair {} {
  pair_synchronisers
  keep_list_flops_lvt
}

# LIST AND SHADOW FLOPS
# The list's and the shadow's flops stay LVT. SLVT there would shorten the
# list's shift paths and the shadow copy at FF, and a hold buffer on a list D
# pin sits on the insert path too. Repair may swap them, so each repair is
# followed by a swap back to the LVT twin of the same size.
proc keep_list_flops_lvt {} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_(list|shadow)\.} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH\w+)_ASAP7_75t_SL$} $master -> cell]} continue
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
    incr swapped
  }
  puts "settings: $swapped list and shadow flops back to LVT"
}

proc hook_cts_repair {} {
  keep_list_flops_lvt
}

proc hook_route_repair {} {
  keep_list_flops_lvt
}

# SRAM CLOCK TAPS
# Nearly every register near the north-east moves macro sits behind a clock
# gate, so the nearest net of the ungated tree can lie just beyond 250 um of
# its clock pin.
set macro_clock_reach 320.0
