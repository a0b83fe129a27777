# Hold at FF into one unit's flops of a routed layout, split into its parts:
# for each flop's data pin, the worst hold path's clock arrivals, the data delay
# of the hold buffers on it, the rest of the data delay and the cells on it.
# Used to find why the grade needs more hold buffers than release 1.1
# (runs/grade_1333_layout.rst). HOLD_UNIT names the unit's instance, such as
# u_shadow.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/views_common.tcl

# FF CORNER ALONE, as sign-off times it
read_corner_libraries ff
read_layouts
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)
set_operating_conditions -analysis_type on_chip_variation

# One line per data pin, in ps: the worst hold path's slack; launch, the
# early arrival at the path's first point, the launching flop's output (clock
# arrival and clock to output); skew, the late clock arrival at the capturing
# flop less launch; requirement, the hold required time less launch (skew, the
# hold time and the reconvergence credit); data, the delay from the first point
# to the data pin; hold_delay, the part of it in hold buffers and the wires
# they drive; stages, each later point as pin:master:increment, where the
# master is empty for a wire's end.
set out [open $::env(HOLD_OUT) w]
puts $out "endpoint,startpoint,slack,launch,skew,requirement,data,hold_delay,hold_buffers,other_cells,stages"
set count 0
foreach pin [get_pins -hierarchical $::env(HOLD_UNIT).*/D] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  if {$path eq ""} { continue }
  set points [get_property $path points]
  set launch [expr {[get_property [lindex $points 0] arrival]}]
  set previous $launch
  set after_hold 0
  set hold_delay 0.0
  set hold_buffers 0
  set other 0
  set stages {}
  foreach point [lrange $points 1 end] {
    set arrival [expr {[get_property $point arrival]}]
    set point_pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $point_pin]
    set output [expr {$cell ne "" && [get_property $point_pin direction] eq "output"}]
    set is_hold [expr {$cell ne "" && [regexp {(^|/|\.)hold[0-9]+$} [get_full_name $cell]]}]
    # A hold buffer's delay counts from its input pin to its output pin, with
    # the wire that it drives.
    if {($is_hold && $output) || $after_hold} {
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
    }
    if {$output} {
      if {$is_hold} { incr hold_buffers } else { incr other }
    }
    set master [expr {$output ? [get_property $cell ref_name] : ""}]
    lappend stages [format "%s:%s:%.2f" [get_full_name $point_pin] $master [expr {$arrival - $previous}]]
    set after_hold [expr {$is_hold && $output}]
    set previous $arrival
  }
  set last [lindex $points end]
  set data [expr {[get_property $last arrival] - $launch}]
  set requirement [expr {[get_property $last required] - $launch}]
  set slack [expr {[get_property $path slack]}]
  set clock_pin [get_property $path endpoint_clock_pin]
  set skew [expr {[get_property $clock_pin arrival_max_rise] - $launch}]
  puts $out [format "%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%d,%d,%s" $inst \
    [get_full_name [get_property $path startpoint]] $slack $launch $skew $requirement $data $hold_delay \
    $hold_buffers $other [join $stages {;}]]
  incr count
}
close $out
puts "$::env(HOLD_UNIT) data pins timed: $count"
