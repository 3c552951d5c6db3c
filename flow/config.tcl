set top fennec_l2s
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set func_sdc $::env(FUNC_SDC)
set_thread_count $::env(THREADS)

# libraries, slow corner; the first Liberty sets ps and fF
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64}
set liberty_files {}
foreach vt {L R} {
    lappend liberty_files {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_SS_nldm_*.lib.gz]]
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $macro_masters { lappend liberty_files $platform/lib/NLDM/$macro.lib }
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach macro $macro_masters { lappend lef_files $platform/lef/$macro.lef }
# flops and latches without a scan twin, and the delay cells outside hold repair
# Allowed in every repair, the delay cells went in as 2,290 buffers and took 23 ps of setup slack. The
# fractional drives that the platform bars are allowed, as in synthesis.
set dont_use_cells {HB*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL*}

# layer RC for estimates and the rules for extraction
set rc_setup $platform/setRC.tcl
set rc_rules $platform/rcx_patterns.rules

# floorplan
# An empty core size is taken from the utilization and the aspect ratio.
set core_size {}
set utilization 0.52
set aspect_ratio 1.6
set site_width 0.054
set row_height 0.27
set core_margin 2.16
set bank_channel 70.0
set centre_least 66.0
set macro_halo 1.0
# stacked register files keep their full-height M4 obstructions 0.072 um apart
set file_stack_gap 0.1
set pin_edge_keepout 4.0
set input_fifo_depth 28.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_tracks 2
set pin_length 0.5

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 1.0
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 10.8
set file_strap_pitch 1.8
# register-file M7 straps, none at pitch 0
set file_m7_pitch 0
set file_m7_offset 0

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set chain_count 16
set ring_chain 15

# fast corner for hold; the macros have one view, read at both corners
set fast_liberty_files {}
foreach vt {L R} {
    # the kit also holds a later SIMPLE_RVT_FF release, which would read its cells twice
    lappend fast_liberty_files {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}VT_FF_nldm_211120.lib.gz]]
    lappend fast_liberty_files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz
    lappend fast_liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
foreach macro $macro_masters { lappend fast_liberty_files $platform/lib/NLDM/$macro.lib }

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 40
# The macro clock buffers hang this many levels above the register leaves. From two levels up the macros are clocked
# a little ahead of the flops that launch into them, which their 50 ps hold check needs.
set macro_clock_levels 2
set setup_margin 10
# Placement estimates miss the routed clock by more than the hold margin, so hold gets its margin on global routes alone.
set cts_hold_margin 0
# Hold repair alone may use the delay cells, since one replaces several buffers at a macro input.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_adjustment 0.25
set scan_slew_margin 20
set route_threads 8
# Sign-off read fast-corner hold up to 2.9 ps below the flow's own figure, so the margins keep 13 ps.
set hold_margin 13
set routed_hold_margin 13
set routed_reference 0
# each threshold flavour has its own fillers, whose implant matches the cells beside them
set fill_cells {}
foreach vt {R L} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${size}_ASAP7_75t_$vt }
}

# a grade's own settings, read last
if {[info exists ::env(GRADE_TCL)] && $::env(GRADE_TCL) ne ""} { source $::env(GRADE_TCL) }
