source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/report.tcl

# spare cell groups on the routed layout, before fill, as B0's layouts carry them
# The stage reads the routed database of its build folder and writes the database with spares into SPARES_DIR,
# where the finishing stage takes it as its routed database.
foreach lef $lef_files { read_lef $lef }
define_corners slow fast
foreach liberty $liberty_files { read_liberty -corner slow $liberty }
foreach liberty $fast_liberty_files { read_liberty -corner fast $liberty }
read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_setup
set_dont_use $dont_use_cells
set_thread_count $route_threads
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
lassign [split $route_signal_layers -] bottom_layer top_layer

set block [ord::get_db_block]
set db [ord::get_db]
set banned_set [dict create]
set file [open $kit_dir/dont_use.txt]
foreach name [split [string trim [read $file]] "\n"] { dict set banned_set $name 1 }
close $file

proc add_cell {master_name name} {
    global db block banned_set
    if {[dict exists $banned_set $master_name]} { error "spares: $master_name is banned by the late kit" }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "spares: instance $name exists already" }
    odb::dbInst_create $block $master $name
}

# legal sites for the named cells, with every other cell locked
proc place_only {names} {
    global block
    set chosen [dict create]
    foreach name $names { dict set chosen $name 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $chosen [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

source [file dirname [info script]]/../eco/b0_spares.tcl

write_db $::env(SPARES_DIR)/routed.odb
