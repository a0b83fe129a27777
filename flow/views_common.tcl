# CORNER LIBRARIES
# The kit's cells at one corner, with the SRAMs' typical views where the block
# itself is read.
proc read_corner_libraries {corner {macros 1}} {
  set pvt [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_${pvt}_nldm_220122.lib.gz SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                        AO_${vt}_${pvt}_nldm_211120.lib.gz OA_${vt}_${pvt}_nldm_211120.lib.gz \
                        SEQ_${vt}_${pvt}_nldm_220123.lib] {
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  if {$macros} {
    foreach macro $::macro_names {
      read_liberty $::platform/lib/NLDM/$macro.lib
    }
  }
}

# PORT TABLE
# For every signal port but the clocks: the latest and earliest arrival at an
# input that meet setup and hold, and the latest and earliest arrival at an
# output, all from the clock edge at the clock port. Each has its worst slack
# and the clock reconvergence credit of that path.
proc write_port_table {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set file [open $file_name w]
  puts $file "port,direction,check,time_ps,slack_ps,crpr_ps"
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports} continue
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
      set checks {setup required_max min slack_max max -from hold required_min max slack_min min -from}
    } else {
      set checks {late arrival_max max slack_max max -to early arrival_min min slack_min min -to}
    }
    foreach {check property pick slack side through} $checks {
      set times [list [get_property $object ${property}_rise] [get_property $object ${property}_fall]]
      set times [lsearch -all -inline -not -regexp $times {INF}]
      set time [expr {[llength $times] ? [format %.2f [tcl::mathfunc::$pick {*}$times]] : "none"}]
      set worst [get_property $object $slack]
      set worst [expr {[string match *INF $worst] ? "none" : [format %.2f $worst]}]
      with_output_to_variable text [list report_checks -path_delay $side $through $object -digits 2]
      set credit none
      if {[regexp {\n\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text -> credit]} {
        set credit [format %.2f [expr {abs($credit)}]]
      }
      puts $file "$port,$direction,$check,$time,$worst,$credit"
    }
  }
  close $file
}
