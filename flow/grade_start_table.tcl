# Every failing setup endpoint of a routed layout in one mode at one corner,
# with the worst path's start, its slack and the threshold voltage of each cell
# on it. The grade's starting table (runs/grade_1333_start.rst) is made from this
# with flow/grade_start_table.py.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set corner $::env(FLOW_CORNER)
set pvt [string toupper $corner]
foreach vt {LVT SLVT} {
  foreach group [list INVBUF_${vt}_${pvt}_nldm_220122.lib.gz SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                      AO_${vt}_${pvt}_nldm_211120.lib.gz OA_${vt}_${pvt}_nldm_211120.lib.gz \
                      SEQ_${vt}_${pvt}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro $macro_names {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_layouts
read_def $::env(FLOW_IN_DEF)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# One line per failing endpoint: slack in ps, start, end, then the cells on the
# data path as instance:master.
set out [open $::env(FLOW_OUT) w]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max 0 -sort_by_slack]
foreach path $paths {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} { continue }
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[lsearch -exact $cells $name:$master] < 0} { lappend cells $name:$master }
  }
  puts $out [format "%.2f %s %s %s" [expr {[get_property $path slack]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [join $cells " "]]
}
close $out
puts "failing endpoints: [llength $paths]"
