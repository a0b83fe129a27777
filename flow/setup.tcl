set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram7_64x256 fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64}
set_thread_count $::env(THREADS)

# Cells that the flow may add: no scan flops or clock gates of its own and no
# sub-unit drives, but HB1xp67 for hold.
set dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp33_ASAP7* *xp5_ASAP7*}

# CORNERS
# Setup is judged at SS and hold at FF. The SRAMs have a typical view only, which
# both corners read under a wider derate.
proc read_libraries {} {
  define_corners ss ff
  foreach {corner pvt} {ss SS ff FF} {
    set ::corner_libraries($corner) {}
    foreach vt {LVT SLVT} {
      foreach group [list INVBUF_${vt}_${pvt}_nldm_220122.lib.gz SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                          AO_${vt}_${pvt}_nldm_211120.lib.gz OA_${vt}_${pvt}_nldm_211120.lib.gz \
                          SEQ_${vt}_${pvt}_nldm_220123.lib] {
        read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_$group
        lappend ::corner_libraries($corner) $::platform/lib/NLDM/asap7sc7p5t_$group
      }
    }
    foreach macro $::macro_names {
      read_liberty -corner $corner $::platform/lib/NLDM/$macro.lib
      lappend ::corner_libraries($corner) $::platform/lib/NLDM/$macro.lib
    }
  }
}

# LAYOUT VIEWS
proc read_layouts {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  read_lef $::platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $::macro_names {
    read_lef $::platform/lef/$macro.lef
  }
}

# CONSTRAINTS
# Where the stage names them, the shift constraints are timed too, at both
# corners in scenes of their own. In shift the two clocks are one, so paths
# between their trees have hold checks there.
proc read_constraints {} {
  set_mode func
  read_sdc $::env(FLOW_SDC)

  # The flow leaves the test inputs free, so that shift paths are built and timed
  # too, and the clock gates pass the clock in both modes.
  unset_case_analysis [get_ports {scan_en scan_mode}]

  if {[info exists ::env(FLOW_SHIFT_SDC)]} {
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    set_mode shift
    unset_case_analysis [get_ports {scan_en scan_mode}]
    if {![info exists ::shift_scenes]} {
      define_scene ss_shift -mode shift -liberty $::corner_libraries(ss)
      define_scene ff_shift -mode shift -liberty $::corner_libraries(ff)
      set ::shift_scenes {ss_shift ff_shift}
    }
    set_mode func
  }
}

# WIRES
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# DATABASE
proc save_stage {name} {
  write_db $::env(FLOW_OUT)/$name.odb
  write_def $::env(FLOW_OUT)/$name.def
}

# SETTINGS
# Release 1.0's values. A grade's own settings file, named by FLOW_SETTINGS,
# changes them and adds steps of its own as hook_NAME procedures, which the
# stages call at flow_hook NAME.
set place_density 0.60
set repair_setup_options {}
set cts_hold_margin 5
set macro_clock_reach 250.0               ;# um from an SRAM clock pin to its tap

proc flow_hook {name} {
  if {[llength [info procs ::hook_$name]]} {
    uplevel #0 ::hook_$name
  }
}

if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
