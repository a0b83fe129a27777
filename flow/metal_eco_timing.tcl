set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set out $::env(FLOW_OUT)
set spef $out/metal_eco.spef
set scenes {func ss func ff shift ss shift ff}

# A layout with a scan capture mode of its own is timed in it too.
set mode_sdc [dict create func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)]
if {[info exists ::env(FLOW_CAPTURE_SDC)]} {
  lappend scenes capture ss capture ff
  dict set mode_sdc capture $::env(FLOW_CAPTURE_SDC)
}

# One corner's cells and macros, with no other corner defined.
proc read_corner_libraries {corner} {
  set pvt [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_${pvt}_nldm_220122.lib.gz SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                        AO_${vt}_${pvt}_nldm_211120.lib.gz OA_${vt}_${pvt}_nldm_211120.lib.gz \
                        SEQ_${vt}_${pvt}_nldm_220123.lib] {
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach macro $::macro_names {
    read_liberty $::platform/lib/NLDM/$macro.lib
  }
}

# Each mode and corner is timed in a session of its own, which this script
# starts with FLOW_TIMING_SCENE set. The port budgets take the registers' mean
# clock arrival when the constraints are read, so each corner must be alone in
# its session to get its own reference register.
if {![info exists ::env(FLOW_TIMING_SCENE)]} {

  # PARASITICS
  # The via resistances come from the platform's RC settings, since the
  # technology LEF has none. Those settings take the units of the libraries.
  read_corner_libraries ss
  read_layouts
  read_def $::env(FLOW_IN_DEF)
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef

  # SESSIONS
  # One thread each, and no more sessions at a time than THREADS. A session's
  # pipe is opened for writing only because its output goes to its log, and
  # closing the pipe waits for the session and fails on its exit status.
  set slots [expr {max(1, $::env(THREADS))}]
  set ::env(THREADS) 1
  set running {}
  set failed {}
  foreach {mode corner} $scenes {
    set ::env(FLOW_TIMING_SCENE) "$mode $corner"
    set log $out/${mode}_$corner.log
    dict set running "$mode $corner" [open |[list openroad -no_init -no_splash -threads 1 -exit [info script] >& $log] w]
    if {[dict size $running] == $slots || "$mode $corner" eq [lrange $scenes end-1 end]} {
      dict for {name session} $running {
        if {[catch {close $session}]} {
          lappend failed $name
        }
      }
      set running {}
    }
  }

  # SUMMARY
  # A session that failed or wrote no figures fails the stage.
  set summary [open $out/metal_eco_timing.rpt w]
  puts $summary [format "%-14s %10s %10s   %s" "" setup_ps hold_ps "worst setup path / worst hold path"]
  foreach {mode corner} $scenes {
    set figures $out/${mode}_$corner.slack
    if {"$mode $corner" in $failed || ![file exists $figures]} {
      puts $summary [format "%-14s %10s %10s" "$mode $corner" failed failed]
      lappend failed "$mode $corner"
      continue
    }
    set file [open $figures]
    lassign [split [string trim [read $file]] \n] setup hold
    close $file
    lassign $setup - setup_slack setup_from setup_to
    lassign $hold - hold_slack hold_from hold_to
    puts $summary [format "%-14s %10.1f %10.1f   %s -> %s" "$mode $corner" $setup_slack $hold_slack $setup_from $setup_to]
    puts $summary [format "%-14s %10s %10s   %s -> %s" "" "" "" $hold_from $hold_to]
  }
  close $summary
  if {[llength [lsort -unique $failed]]} {
    error "timing failed for [join [lsort -unique $failed] {, }], see the logs in $out"
  }
  exit
}

# ONE MODE AT ONE CORNER
lassign $::env(FLOW_TIMING_SCENE) mode corner
read_corner_libraries $corner
read_layouts
read_def $::env(FLOW_IN_DEF)

# CONSTRAINTS
# The parasitics are read before the constraints, because the port budgets
# take the mean clock arrival when the constraints are read, and again after
# them, because the loads that the constraints set reach a net already
# reduced only through a new read.
read_spef $spef
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
read_spef $spef

# In shift the clock gates' test enable is held at 1, with which the timer
# passes no rising edge through them and leaves every gated register untimed.
# The shift enable is therefore left free in this mode. It has no input delay
# here, so it starts no path of its own.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# CHECKS
# Recovery, removal and clock gating checks count in the worst slack too.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK
set figures [open $out/${mode}_$corner.slack w]
# A path is read before any other timing command, since the session crashed
# where worst_slack came between.
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $figures [format "%s %.3f %s %s" $check $slack $from $to]
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $out/${mode}_$corner.$check.rpt
}
close $figures
