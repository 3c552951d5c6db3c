lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set top fennec_l2s

set_thread_count $threads

# slow corner, LVT and RVT unless the grade names other flavours or the late kit, with the macros last
# because the first library sets the units
set liberty_dir [expr {[info exists ::env(SYNTH_LIBERTY_DIR)] ? $::env(SYNTH_LIBERTY_DIR) : "$platform/lib/NLDM"}]
set flavours [expr {[info exists ::env(SYNTH_FLAVOURS)] ? $::env(SYNTH_FLAVOURS) : "L R"}]
foreach vt $flavours {
    read_liberty [glob $liberty_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_SS_nldm_*.lib.gz]
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# cells kept out of the netlist
# DFFHQx4, the negative-edge flops and the latches have no scan twin among the SDFH cells that the layout swaps
# in, and scan flops come only from that swap. Delay cells are left to hold repair: allowed everywhere, the
# repairs placed 2,290 of them as buffers and the layout lost 23 ps of setup slack. Fractional drives are
# allowed: with them the full layout had 6% less cell area and 20 ps more setup slack at the same power,
# and the router left no marker.
set dont_use {HB*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*}
# the cells that a later kit bans
if {[info exists ::env(SYNTH_DONT_USE_FILE)]} {
    set banned [open $::env(SYNTH_DONT_USE_FILE)]
    lappend dont_use {*}[split [string trim [read $banned]]]
    close $banned
}
set_dont_use $dont_use

# registers kept by name for the equivalence and reset checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/$top.v
