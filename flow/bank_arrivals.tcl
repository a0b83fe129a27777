set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/views_common.tcl

# FF CORNER ALONE
read_corner_libraries ff
read_layouts
read_def $::env(ARRIVALS_DEF)
read_spef $::env(ARRIVALS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_SDC)
read_spef $::env(ARRIVALS_SPEF)

# EARLY CLOCK ARRIVALS
# At the list's and the shadow's flops, whose copy paths need hold at FF.
foreach {name pattern} {list u_list.* shadow u_shadow.*} {
  set values {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {![string match $pattern $inst] || ![regexp {_DFF_P_$} $inst]} continue
    lappend values [get_property $pin arrival_min_rise]
  }
  set sorted [lsort -real $values]
  puts [format "%s %d flops: early arrival at FF mean %.1f, min %.1f, max %.1f ps" $name [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}
