source [file dirname [info script]]/../flow/config.tcl

# Hold repair of the routed B1 layout, with spare buffers alone: every endpoint whose hold slack at the fast
# corner lies below the level's worst B0 hold gets the nearest unused spare buffer in front of its pin. The
# endpoints are found as the path classes find them, one corner in the session and the constraints read on the
# layout's extraction, since the port budgets take their reference register from that.
set kit_dir $::env(KIT_DIR)
source [file dirname [info script]]/kit_liberty.tcl
set liberty_files [kit_files $fast_liberty_files $kit_dir]
foreach lef $lef_files { read_lef $lef }
foreach liberty $liberty_files { read_liberty $liberty }
read_db $build_dir/final.odb
set block [ord::get_db_block]
source $kit_dir/setRC.tcl
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# the floor: the base's worst hold, as its path classes give it
set floor ""
set file [open $::env(HOLD_FLOOR_FROM)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^classes final hold all slack (-?[0-9.]+) } $line -> value]} { set floor $value }
}
close $file
if {$floor eq ""} { error "b1 hold: no hold figure of the class all in $::env(HOLD_FLOOR_FROM)" }

set hold_touched $build_dir/hold_touched.txt
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack >= $floor} continue
    lappend endpoints [list [get_property $path endpoint] $slack]
}
puts [format "b1 hold floor %.1f ps, endpoints below it %d" $floor [llength $endpoints]]
if {[llength $endpoints] == 0} {
    close [open $hold_touched w]
    exit
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# unused spare buffers: every input on its group's tie net and the output driving nothing
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { set used 1 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_* [$net getName]])} { set used 1 }
    }
    if {!$used} { lappend free $inst }
}

# wiring above the layers that the change may use
set lower_layers [split $::env(B1_LOWER_LAYERS) " "]
proc upper_wiring {net} {
    global lower_layers
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                if {[lsearch -exact $lower_layers [$layer getName]] < 0} { return 1 }
            }
        } elseif {[lsearch -exact $lower_layers [[$shape getTechLayer] getName]] < 0} {
            return 1
        }
    }
    return 0
}

set touched [dict create]
proc move_pin {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# the smallest buffer type first, then the nearest of it
set used_lines {}
set index 0
foreach entry $endpoints {
    lassign $entry pin slack
    set name [get_full_name $pin]
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} { error "b1 hold: endpoint $name is not a cell pin" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "b1 hold: no cell $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "b1 hold: $name has no net" }
    lassign [centre $inst] x y
    set best ""
    foreach spare $free {
        set master [[$spare getMaster] getName]
        lassign [centre $spare] sx sy
        set length [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $master < $best_master || ($master eq $best_master && $length < $best_length)} {
            set best $spare
            set best_master $master
            set best_length $length
        }
    }
    if {$best eq ""} { error "b1 hold: no unused spare buffer left" }
    set free [lsearch -all -inline -not -exact $free $best]
    set old [$iterm getNet]
    set net [odb::dbNet_create $block b1_hold_$index]
    if {$net eq "NULL"} { error "b1 hold: net b1_hold_$index exists already" }
    move_pin [$best findITerm A] $old
    move_pin [$best findITerm Y] $net
    move_pin $iterm $net
    lappend used_lines [format "used %s %s %.1f" [$best getName] $best_master [expr {$best_length / 1000.0}]]
    puts [format "b1 hold %s slack %.1f: spare %s on %s (%.1f um)" $name $slack [$best getName] [$old getName] \
        [expr {$best_length / 1000.0}]]
    incr index
}

# the spares report gains the buffers used, and the types left are counted again
set file [open $build_dir/b1_spares.rpt]
set lines {}
set left [dict create]
foreach line [split [string trim [read $file]] "\n"] {
    if {[lindex $line 0] eq "used"} { lappend lines $line } else { dict set left [lindex $line 1] [lindex $line 2] }
}
close $file
foreach line $used_lines {
    lappend lines $line
    set master [lindex $line 2]
    if {![dict exists $left $master] || [dict get $left $master] < 1} { error "b1 hold: the spares report has no $master left" }
    dict incr left $master -1
}
set file [open $build_dir/b1_spares.rpt w]
foreach line $lines { puts $file $line }
foreach master [lsort [dict keys $left]] { puts $file "left $master [dict get $left $master]" }
close $file

# the touched nets lose their wires and are routed apart, as in the ECO's first round, whose list stays its own
set file [open $hold_touched w]
set upper_file [open $build_dir/b1_upper.txt a]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[upper_wiring $net]} { puts $upper_file $name }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $file $name
}
close $file
close $upper_file
puts "b1 hold nets touched [dict size $touched]"

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { error "b1 hold: cell $name added" }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "b1 hold: cell $name moved or resized"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { error "b1 hold: a cell was removed" }

write_def $build_dir/hold_patched.def
