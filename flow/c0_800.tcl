# revision C0 at 800 MHz: the late kit from synthesis on, in release 1.0's outline

# late kit, LVT and RVT at the slow corner
set kit_dir $::env(KIT_DIR)
set liberty_files {}
foreach vt {L R} {
    lappend liberty_files {*}[lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_SS_nldm_*.lib.gz]]
    lappend liberty_files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $macro_masters { lappend liberty_files $platform/lib/NLDM/$macro.lib }

set fast_liberty_files {}
foreach vt {L R} {
    lappend fast_liberty_files {*}[lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}VT_FF_nldm_211120.lib.gz]]
    lappend fast_liberty_files $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz
    lappend fast_liberty_files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
foreach macro $macro_masters { lappend fast_liberty_files $platform/lib/NLDM/$macro.lib }

# the kit's banned cells stay out of every repair
set banned [open $kit_dir/dont_use.txt]
lappend dont_use_cells {*}[split [string trim [read $banned]]]
close $banned

set rc_setup $kit_dir/setRC.tcl
set rc_rules $kit_dir/rcx_patterns.rules

# release 1.0's core, so that die, pins and supply straps stay where they were
set core_size {337.446 210.870}

# the port budgets' reference register is picked on the routed extraction, as in the 1 GHz grade
set routed_reference 1
