set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)

set_thread_count $::env(THREADS)

# LIBRARIES
# LVT carries the design and SLVT is on offer for the late paths. The SRAM views come
# last, because the first library sets the units (ps and fF).
set libs {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64} {
  lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty $libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Every flop must have a scan twin: DFFHQNx1 to x3 become SDFHx1 to x3 in layout.
# DFFHQx4, the falling-edge and asynchronous flops have none. Scan flops and clock
# gates come only from the layout and the source. Sub-unit drives are left out to
# keep pin access easy.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# SOURCES
read_rtl -top $::env(FLOW_TOP) -ignore_assertions {*}$::env(FLOW_RTL)

# Registers stay as written, so that the rtl check pairs them by name.
set_register_policy keep
set_keep_registers

# Units stay as groups of cells named after their instance, optimised across borders.
set_keep_hierarchy -all -across

# CONSTRAINTS
# The flow leaves the test inputs free, so that shift paths are built and timed too.
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]

# BUILD
# The stages give the equivalence check its hints; they do not change the netlist.
synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
write_netlist -flat $out/$::env(FLOW_TOP).v
