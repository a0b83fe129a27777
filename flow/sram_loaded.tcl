# The flops whose data input an SRAM or register file output reaches through
# logic alone, in a final netlist: the flops that the tester masks in scan
# capture, since the macros stay idle under scan_mode (doc/integration.rst,
# "Scan capture"). One line per register, its flop count and the macro
# masters that reach it, then the total.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/views_common.tcl
read_corner_libraries ff
read_verilog $::env(LOADED_NETLIST)
link_design beam_decoder

set registers [dict create]
set ports [dict create]
set flops [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[lsearch -exact $::macro_names $master] < 0} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[get_cells -quiet -of_objects $end] eq ""} {
        # An output port: the top sees the memory's value, not a flop.
        dict lappend ports [get_full_name $end] $master
        continue
      }
      set cell [get_cells -of_objects $end]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell eq "" || [lsearch -exact $::macro_names [get_name $lib_cell]] >= 0} continue
      set pin_name [get_property $end lib_pin_name]
      if {$pin_name ne "D"} {
        error "sram_loaded: [get_full_name $end] is reached from $master through logic and is not a flop's D"
      }
      set name [get_full_name $cell]
      # A register's flops share the name up to the bit index.
      regsub {\[\d+\]\$_DFF_P_$|\$_DFF_P_$} $name {} register
      dict set flops $name 1
      dict lappend registers $register $name
      dict lappend masters $register $master
    }
  }
}
set out [open $::env(LOADED_OUT) w]
foreach register [lsort [dict keys $registers]] {
  set names [lsort -unique [dict get $registers $register]]
  puts $out [format "%s %d %s" $register [llength $names] [join [lsort -unique [dict get $masters $register]] ,]]
}
foreach port [lsort [dict keys $ports]] {
  puts $out [format "port %s %s" $port [join [lsort -unique [dict get $ports $port]] ,]]
}
puts $out "total [dict size $flops]"
close $out
puts "sram_loaded: [dict size $flops] flops"
