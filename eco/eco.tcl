source [file dirname [info script]]/../flow/config.tcl
source [file dirname [info script]]/../flow/report.tcl

set kit_dir $::env(KIT_DIR)
set start_db $::env(ECO_START)

source [file dirname [info script]]/kit_liberty.tcl
set liberty_files [kit_files $liberty_files $kit_dir]
set fast_liberty_files [kit_files $fast_liberty_files $kit_dir]

set file [open $kit_dir/dont_use.txt]
set banned [lsort -unique [split [string trim [read $file]] "\n"]]
close $file
if {[llength $banned] == 0} { error "the late kit bans no cell" }

foreach lef $lef_files { read_lef $lef }
define_corners slow fast
foreach liberty $liberty_files { read_liberty -corner slow $liberty }
foreach liberty $fast_liberty_files { read_liberty -corner fast $liberty }
read_db $start_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_dont_use [concat $dont_use_cells $banned]
set_thread_count $route_threads
set block [ord::get_db_block]
set db [ord::get_db]

# start of the ECO, fill aside
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc is_fill {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}
set start [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} { dict set start [$inst getName] [cell_state $inst] }
}

# banned cells
# A banned cell takes the smallest allowed cell of its function and threshold flavour, or failing that the same
# cell in a slower flavour. A function with no allowed cell stops the ECO.
proc allowed_twin {name} {
    global banned db
    if {![regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive flavour]} {
        error "banned cell $name has no drive in its name"
    }
    set candidates {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set other [$master getName]
            if {$other in $banned} continue
            if {[regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $other]} {
                lappend candidates [list [$master getWidth] $other]
            }
        }
    }
    if {[llength $candidates] == 0 && $flavour eq "SL"} {
        foreach lib [$db getLibs] {
            set master [$lib findMaster ${function}${drive}_ASAP7_75t_L]
            if {$master ne "NULL" && [$master getName] ni $banned} { lappend candidates [list 0 [$master getName]] }
        }
    }
    if {[llength $candidates] == 0} { error "no allowed cell for the banned cell $name" }
    return [lindex [lsort -integer -index 0 $candidates] 0 1]
}

set swapped {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $banned} continue
    set twin [allowed_twin $name]
    puts "eco swap [$inst getName] $name to $twin"
    $inst swapMaster [$db findMaster $twin]
    lappend swapped $inst
}
puts "eco banned instances at the start [llength $swapped]"

# timing at the late kit's capacitance
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco_start.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco_start.spef }
report_stage eco_start
set setup_worst [get_property [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0] slack]
set hold_worst [get_property [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] 0] slack]
puts [format "eco start setup %.1f hold %.1f" $setup_worst $hold_worst]

# repair
# Only a swap or a slack under the routed margins opens the layout. The cells of the start stay locked, so only
# swapped and new cells move, and the fill is put back around them.
if {[llength $swapped] > 0 || $setup_worst < 0 || $hold_worst < $routed_hold_margin} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $swapped} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    lassign [split $route_signal_layers -] bottom_layer top_layer
    set rc_rules $kit_dir/rcx_patterns.rules
    source $::env(ROUTED_REPAIR_TCL)
    foreach inst $locked { $inst setPlacementStatus PLACED }
    filler_placement $fill_cells
    global_connect
} else {
    puts "eco layout unchanged: no banned cell and every slack above the routed margins"
}

# checks on the layout
check_placement -verbose
source $::env(WIRING_CHECK_TCL)
set antennas [check_antennas -report_file $build_dir/eco_antennas.rpt]
set drc_report $build_dir/eco_drc.rpt
source $::env(DRC_CHECK_TCL)
set report [open $build_dir/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco wiring faults $opens antenna violations $antennas router markers $markers"

set left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned} { incr left }
}
puts "eco banned instances at the end $left"

# instances changed
set added {}
set resized {}
set moved {}
set kept [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added $name
        continue
    }
    dict set kept $name 1
    lassign [dict get $start $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}
set removed {}
foreach name [dict keys $start] {
    if {![dict exists $kept $name]} { lappend removed $name }
}
set changed [llength [lsort -unique [concat $added $resized $moved $removed]]]
set file [open $build_dir/eco_changes.rpt w]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
    foreach name $names { puts $file "$kind $name" }
}
close $file
puts [format "eco instances changed %d: added %d resized %d moved %d removed %d" \
    $changed [llength $added] [llength $resized] [llength $moved] [llength $removed]]

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog $build_dir/eco.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco.spef }
report_stage eco
