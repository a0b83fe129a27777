lassign $argv sdc_in sdc_out

# RECORDER
# Each constraint command is written out with its arguments as evaluated, and
# object queries return their own command text, so that variables, {*} and the
# sign-off helper's clock words become plain SDC.
set commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
  set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load
  set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
}
set queries {get_ports get_pins get_nets get_cells get_clocks get_lib_cells all_inputs all_outputs all_clocks
             all_registers}
set objects {}
set recorded {}

proc wrap_names {names} {
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > 72} {
      lappend lines $line
      set line $name
    } elseif {$line eq ""} {
      set line $name
    } else {
      append line " $name"
    }
  }
  lappend lines $line
  return [join $lines "\n    "]
}

foreach query $queries {
  proc $query {args} [string map [list QUERY $query] {
    set words QUERY
    foreach arg $args {
      if {[string match -* $arg] || ([llength $arg] <= 1 && ![string match {*\[*} $arg])} {
        lappend words $arg
      } else {
        lappend words "\{[wrap_names $arg]\}"
      }
    }
    set text "\[[join $words { }]\]"
    dict set ::objects $text 1
    return $text
  }]
}

foreach command $commands {
  proc $command {args} [string map [list COMMAND $command] {
    set words COMMAND
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    if {[dict exists $::notes $clock]} {
      lappend ::recorded [dict get $::notes $clock]
      dict unset ::notes $clock
    }
    foreach arg $args {
      if {[dict exists $::objects $arg]} {
        lappend words $arg
      } else {
        lappend words [list $arg]
      }
    }
    lappend ::recorded [join $words { }]
  }]
}

# SIGN-OFF HELPER
# The helper names the register nearest the mean clock arrival as the reference
# pin. Written out, the delays count from the clock pin instead, and the Liberty
# models state that register's latency. The note goes above the first delay on
# each clock.
set referenced {}
set notes {}
proc at_mean_arrival {clock} {
  if {$clock ni $::referenced} {
    lappend ::referenced $clock
    dict set ::notes $clock [join [list \
      "# Delays on $clock count from the clock at the block's $clock pin, delayed by the" \
      "# latency to the registers that the comment of each corner's Liberty model states."] \n]
  }
  return [list -clock $clock]
}

proc source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "$file is sourced, which the written SDC cannot carry"
  }
}

# A bus bit written without braces, such as scan_out[0], reads as a command
# named by the index, which the timer keeps as text.
proc unknown {name args} {
  if {[string is integer -strict $name] && ![llength $args]} {
    return "\[$name\]"
  }
  error "unknown command $name"
}

# The views come from the routed block, whose clocks are propagated.
set ::clock_tree_built 1

# EVALUATION
# Comments and blank lines between commands are carried over in place. Comments
# above a port list that is kept in a variable go above the first command that
# uses the list.
set input [open $sdc_in]
set lines [split [read $input] \n]
close $input
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

set output {}
set comments {}
set attached {}
set chunk ""
set number 0
foreach line $lines {
  incr number
  if {$chunk eq "" && [regexp {^\s*#} $line]} {
    lappend comments [string trimleft $line]
    continue
  }
  if {$chunk eq "" && [string trim $line] eq ""} {
    lappend output {*}$comments ""
    set comments {}
    continue
  }
  append chunk $line \n
  if {![info complete $chunk]} continue
  set recorded {}
  if {[catch {uplevel #0 $chunk} message]} {
    puts stderr "views_sdc: $sdc_in line $number: $message"
    exit 1
  }
  if {![llength $recorded] && [llength $comments] && [regexp {^\s*set\s+(\w+)\s} $chunk -> name] &&
      [dict exists $objects [set ::$name]]} {
    dict set attached [set ::$name] $comments
    set comments {}
  }
  lappend output {*}$comments
  set comments {}
  foreach command $recorded {
    foreach {object text} $attached {
      if {[string first $object $command] >= 0} {
        lappend output {*}$text
        dict unset attached $object
      }
    }
    lappend output $command
  }
  set chunk ""
}
lappend output {*}$comments
if {$chunk ne ""} {
  puts stderr "views_sdc: $sdc_in ends inside a command"
  exit 1
}
if {[dict size $attached]} {
  puts stderr "views_sdc: comments above a list that no command uses: [dict values $attached]"
  exit 1
}

# A blank line left behind a dropped command is removed, as is one right under
# a comment.
set text [join $output \n]
set text [regsub -all {(^|\n)(#[^\n]*)\n\n+} $text "\\1\\2\n"]
set text [regsub -all {\n{3,}} $text "\n\n"]
set file [open $sdc_out w]
puts $file [string trim $text \n]
close $file
