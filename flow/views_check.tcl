set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/views_common.tcl

set work $::env(VIEWS_WORK)
set corner $::env(VIEWS_CORNER)
file mkdir $work

# KIT AND BLOCK VIEWS
# The top sees the block through its abstract and one timing model, and nothing
# else of it. The kit's cells give the port drivers.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(VIEWS_LEF)
read_corner_libraries $corner 0
read_liberty $::env(VIEWS_LIB)

# TOP NETLIST
# One instance of the block, every signal pin brought out to a port of its own
# name, with buses gathered from the abstract's pin names.
set master [[ord::get_db] findMaster beam_decoder]
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    set width [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $bit + 1) : $bit + 1}]
    dict set buses $bus [list $direction $width]
  } else {
    dict set buses $name [list $direction 0]
  }
}
set declarations {}
set connections {}
foreach name [lsort [dict keys $buses]] {
  lassign [dict get $buses $name] direction width
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set netlist [open $work/beam_decoder_top_$corner.v w]
puts $netlist "module beam_decoder_top ([join [lsort [dict keys $buses]] {, }]);"
puts $netlist [join $declarations \n]
puts $netlist "  beam_decoder u_block (\n[join $connections ,\n]\n  );"
puts $netlist "endmodule"
close $netlist
read_verilog $work/beam_decoder_top_$corner.v
link_design beam_decoder_top

# TOP CONSTRAINTS
# The block's functional SDC with its budgets counted as the top counts them:
# from the clock at the block's clock pin, delayed by the latency of the
# block's reference register that the model's comment states. Late latency
# goes with late inputs and early outputs, early latency with the others. The
# global derates stay, since the model's clock-to-output arcs carry none, but
# derates on the block's own cells have nothing to match at the top.
set library [open $::env(VIEWS_LIB)]
set text [read $library]
close $library
if {![regexp {comment : "Port budgets count from [^:]*: ([^"]*)\.";} $text -> figures]} {
  error "views_check: $::env(VIEWS_LIB) states no clock latency"
}
set latencies {}
foreach figure [split $figures ,] {
  if {![regexp {^\s*(\S+) ([\d.]+) to ([\d.]+) ps$} $figure -> clock early late]} {
    error "views_check: latency '$figure' in $::env(VIEWS_LIB) is not read"
  }
  dict set latencies $clock [list $early $late]
}

set input [open $::env(VIEWS_SDC)]
set lines [split [read $input] \n]
close $input
set clock_pins {}
set chunk ""
set commands {}
foreach line $lines {
  append chunk $line \n
  if {![info complete $chunk]} continue
  set command [string trim $chunk]
  set chunk ""
  if {$command eq "" || [string match #* $command]} continue
  if {[regexp {^set_timing_derate .*\[} $command]} continue
  if {[regexp {^create_clock -name (\S+) .*\[get_ports (\S+)\]$} $command -> clock port]} {
    dict set clock_pins $clock u_block/$port
  }
  if {[regexp {^(set_input_delay|set_output_delay) -clock (\S+) (?:-(max|min) )?(\S+) (.*)$} $command -> \
         delay_command clock side value objects]} {
    if {![dict exists $latencies $clock]} {
      error "views_check: no latency for $clock in the model"
    }
    lassign [dict get $latencies $clock] early late
    foreach side [expr {$side eq "" ? {max min} : $side}] {
      if {$delay_command eq "set_input_delay"} {
        set budget [expr {$value + ($side eq "max" ? $late : $early)}]
      } else {
        set budget [expr {$value - ($side eq "max" ? $early : $late)}]
      }
      lappend commands "$delay_command -clock $clock -reference_pin \[get_pins [dict get $clock_pins $clock]\]\
        -$side [format %.1f $budget] $objects"
    }
    continue
  }
  lappend commands $command
}
set top_sdc $work/beam_decoder_top_$corner.sdc
set file [open $top_sdc w]
puts $file [join $commands \n]
close $file
read_sdc $top_sdc

# PORT TIMING
write_port_table $::env(VIEWS_OUT)
