# 1 GHz grade: the late kit from synthesis on, in release 1.0's outline

# late kit, LVT, RVT and SLVT at the slow corner
set kit_dir $::env(KIT_DIR)
set liberty_files {}
foreach vt {L R SL} {
    lappend liberty_files {*}[lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_SS_nldm_*.lib.gz]]
    lappend liberty_files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $macro_masters { lappend liberty_files $platform/lib/NLDM/$macro.lib }
lappend lef_files $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set fast_liberty_files {}
foreach vt {L R SL} {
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

foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${size}_ASAP7_75t_SL }

# routing
# On 1g-3 the port inputs' hold read 13.1 ps in the routed repair and 8.4 ps on the final extraction, because the
# repair counted the port delays from another reference register.
set routed_reference 1

# power grid
# Two M7 strap pairs over each register file, for the drop of the grade's larger current. The offset keeps
# every strap clear of an abutted neighbour's halo, in which the grid generator drops it.
set file_m7_pitch 4.0
set file_m7_offset 1.4
