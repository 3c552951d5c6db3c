source [file dirname [info script]]/../flow/config.tcl
source [file dirname [info script]]/../flow/report.tcl

set kit_dir $::env(KIT_DIR)
source [file dirname [info script]]/kit_liberty.tcl
set liberty_files [kit_files $liberty_files $kit_dir]
set fast_liberty_files [kit_files $fast_liberty_files $kit_dir]

# the spliced layout
foreach lef $lef_files { read_lef $lef }
define_corners slow fast
foreach liberty $liberty_files { read_liberty -corner slow $liberty }
foreach liberty $fast_liberty_files { read_liberty -corner fast $liberty }
read_def $build_dir/final.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
write_db $build_dir/final.odb
write_verilog $build_dir/final.v

# checks on the layout
check_placement -verbose
source $::env(WIRING_CHECK_TCL)
set antennas [check_antennas -report_file $build_dir/b1_antennas.rpt]
set drc_report $build_dir/b1_drc.rpt
source $::env(DRC_CHECK_TCL)
set report [open $drc_report]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "b1 wiring faults $opens antenna violations $antennas router markers $markers"

# timing on the extraction of the written DEF with the late kit's rules
read_extraction $build_dir/final.def $build_dir/final.spef $kit_dir/setRC.tcl $kit_dir/rcx_patterns.rules
report_stage final
set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] 0] slack]
puts [format "b1 end setup %.1f hold %.1f" $setup $hold]

# the changed paths: into and out of every cell that the ECO used
set file [open $::env(BUILD_DIR)/b1_spares.rpt]
set used {}
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "used"} { lappend used [lindex $line 1] }
}
close $file
set worst_setup ""
set worst_hold ""
proc worst {option pin} {
    global worst_setup worst_hold
    foreach {delay scene variable} {max slow worst_setup min fast worst_hold} {
        set path [lindex [find_timing_paths $option $pin -path_delay $delay -scenes $scene -group_path_count 1] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {[set $variable] eq "" || $slack < [set $variable]} { set $variable $slack }
    }
}
foreach name $used {
    set inst [$block findInst $name]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        worst -to [get_pins $name/D]
        worst -from [get_pins $name/CLK]
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { worst -through [get_pins $name/[[$iterm getMTerm] getName]] }
        }
    }
}
if {$worst_setup eq "" || $worst_hold eq ""} { error "b1 finish: no path through the used spares" }
puts [format "b1 changed paths setup %.1f hold %.1f" $worst_setup $worst_hold]
