set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The offscreen view has no size of its own, so each image names the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# PLACEMENT
# Supply wires hide the cells, so only cells, macros and pins are drawn.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -area $area -width 1200 $::env(PICTURE_PNG).png

# UNITS
# One highlight colour a unit, in the order of the list below.
set group 0
foreach unit {u_list u_shadow u_expansion u_loader u_traceback u_packer u_sort u_sequencer} {
  select -type Inst -name "$unit.*" -highlight $group
  incr group
}
save_image -area $area -width 1200 $::env(PICTURE_PNG).units.png
