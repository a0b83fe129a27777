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
# At the list's and the shadow's flops, whose copy paths need hold at FF, or at
# the groups that ARRIVALS_GROUPS names as pairs of a name and an instance
# pattern. Early and late arrivals are both given.
set groups {list u_list.* shadow u_shadow.*}
if {[info exists ::env(ARRIVALS_GROUPS)]} { set groups $::env(ARRIVALS_GROUPS) }
foreach {name pattern} $groups {
  set values {}
  set late {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {![string match $pattern $inst] || ![regexp {_DFF_P_$} $inst]} continue
    lappend values [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  set sorted [lsort -real $values]
  puts [format "%s %d flops: early arrival at FF mean %.1f, min %.1f, max %.1f ps" $name [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
  set sorted [lsort -real $late]
  puts [format "%s %d flops: late arrival at FF mean %.1f, min %.1f, max %.1f ps" $name [llength $late] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [lindex $sorted 0] [lindex $sorted end]]
}
