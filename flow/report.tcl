# figures of a stage, one line each, for the make output and the run table
proc report_stage {stage} {
    global build_dir
    set block [ord::get_db_block]
    set cells 0
    set fill 0
    set hold 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        switch [$master getType] {
            CORE_SPACER { incr fill }
            CORE_WELLTAP - ENDCAP - ENDCAP_PRE - ENDCAP_POST {}
            default {
                incr cells
                if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr hold }
            }
        }
    }
    puts [format "%s cells %d hold %d fill %d" $stage $cells $hold $fill]

    foreach group {clk_core clk_ring} {
        set path [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
        puts [format "%s setup slack %s %.1f" $stage $group [get_property $path slack]]
    }
    foreach corner {slow fast} {
        set path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
        puts [format "%s hold slack %s %.1f" $stage $corner [get_property [lindex $path 0] slack]]
    }
    foreach command {{report_wns -digits 1} {report_tns -digits 1} {report_tns -min -digits 1}} {
        with_output_to_variable text $command
        puts "$stage [string trim $text]"
    }

    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_limits.rpt
    report_clock_skew -digits 1 > $build_dir/${stage}_skew.rpt
    report_cell_usage > $build_dir/${stage}_cells.rpt
}

set extract_script [file normalize [file dirname [info script]]/extract.tcl]

# parasitics of a written DEF, extracted in OpenROAD as sign-off extracts them, read at both corners
# The router's own extraction reads about 7% more wire capacitance from the same rules, which put the ECO's
# setup slack 27.5 ps below sign-off's. The constraints are read again on these parasitics, because the SDC
# refers each port delay to the register nearest the mean clock arrival, which it measures as it is read.
proc read_extraction {def spef rc_setup rc_rules} {
    global extract_script func_sdc
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef RC_SETUP=$rc_setup RC_RULES=$rc_rules \
        openroad -no_init -no_splash -exit $extract_script >& [file rootname $spef]_extract.log
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
}
