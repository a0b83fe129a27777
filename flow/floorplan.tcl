set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

read_libraries
read_layouts
read_verilog $::env(FLOW_NETLIST)
link_design beam_decoder
read_constraints
set_dont_use $dont_use

# CORE SIZE
# The core holds the netlist's cells and the macros at the starting utilisation,
# 1.5 times as wide as it is tall, in whole rows and sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilisation 0.62
set aspect 1.5
set site_width 0.054
set row_height 0.270
set margin 1.08

set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set sites [expr {round(sqrt($core_area * $aspect) / $site_width)}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, %d sites by %d rows at %.0f%%" \
        $cell_area $macro_area $sites $rows [expr {$utilisation * 100}]]

# The outline was fixed at the RTL freeze from the netlist of that day: 5,647
# sites by 753 rows. A later netlist keeps it, and the log shows how far its own
# figure has moved.
set sites 5647
set rows 753
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: core %.3f x %.3f um, %.1f%% used by this netlist" $core_width $core_height \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

# TRACKS
# M2 tracks follow the cells' pin grid: seven to a row, 36 nm apart with 45 nm at
# the row edges.
foreach {layer offset_x pitch_x offset_y pitch_y} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $offset_x -x_pitch $pitch_x -y_offset $offset_y -y_pitch $pitch_y
}
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}

# MACROS AND PINS
source $flow_dir/macros.tcl
flow_hook floorplan_macros
source $flow_dir/pins.tcl

# TAPS
# Rows stop 2 um beside and 2.7 um above or below every macro, past the power
# grid's macro halo, so that every rail reaches a strap. Taps stand 25 um apart
# in a checkerboard, well inside the 30 um that the kit allows from any cell.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2.7

# POWER
source $flow_dir/pdn.tcl

save_stage floorplan

# SCAN FLOPS
source $flow_dir/scan.tcl
flow_hook floorplan_scan

save_stage scan
