source [file dirname [info script]]/../flow/config.tcl
source [file dirname [info script]]/../flow/report.tcl

set kit_dir $::env(KIT_DIR)
set start_db $::env(ECO_START)
source $::env(CONES_TCL)

source [file dirname [info script]]/kit_liberty.tcl
set liberty_files [kit_files $liberty_files $kit_dir]
set fast_liberty_files [kit_files $fast_liberty_files $kit_dir]

set file [open $kit_dir/dont_use.txt]
set banned [lsort -unique [split [string trim [read $file]] "\n"]]
close $file
if {[llength $banned] == 0} { error "the late kit bans no cell" }
set banned_set [dict create]
foreach name $banned { dict set banned_set $name 1 }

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
if {[info exists ::env(ROUTE_THREADS)]} { set route_threads $::env(ROUTE_THREADS) }
set_thread_count $route_threads
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
lassign [split $route_signal_layers -] bottom_layer top_layer

# start of the ECO, fill aside
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc is_fill {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}
proc is_register {master} {
    regexp {^(SDF|DFF|DHL|DLL)} [$master getName]
}
proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set box [$wire getBBox]
    list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set start [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} { dict set start [$inst getName] [cell_state $inst] }
}
set start_wires [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set start_wires [$net getName] [wire_state $net] }
}

# registers of both revisions
# Every start register must keep its name in the new netlist, and only the listed ones may be new.
set new_registers [dict create]
foreach entry $cone_registers {
    lassign $entry kind name
    if {$kind eq "new"} { dict set new_registers $name 1 }
}
set netlist_registers [dict create]
foreach name $b0_registers { dict set netlist_registers $name 1 }
set faults {}
foreach inst [$block getInsts] {
    if {[is_register [$inst getMaster]] && ![dict exists $netlist_registers [$inst getName]]} {
        lappend faults "start register [$inst getName] is not in the new netlist"
    }
}
foreach name $b0_registers {
    set found [expr {[$block findInst $name] ne "NULL"}]
    if {$found && [dict exists $new_registers $name]} { lappend faults "new register $name is in the start layout" }
    if {!$found && ![dict exists $new_registers $name]} { lappend faults "register $name is neither in the start layout nor listed as new" }
}
if {[llength $faults]} { error "b0 eco: [llength $faults] register faults, such as [lindex $faults 0]" }
puts "b0 registers new [dict size $new_registers] changed [expr {[llength $cone_registers] - [dict size $new_registers]}]"

remove_fillers
global_route -start_incremental
set added [dict create]
set touched [dict create]

proc add_cell {master_name name} {
    global db block banned_set added
    if {[dict exists $banned_set $master_name]} { error "b0 eco: $master_name is banned by the late kit" }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "b0 eco: no master $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "b0 eco: instance $name exists already" }
    set inst [odb::dbInst_create $block $master $name]
    dict set added $name 1
    return $inst
}

proc connect {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "b0 eco: [$inst getName] has no pin $pin" }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# taps on the start layout
# A tap on a core register gets a buffer of its own beside the register, so that the new wires
# load neither the register nor the paths it already drives.
set cone_nets [dict create]
set tap_buffer BUFx2_ASAP7_75t_R
set tap_count 0
foreach entry $cone_taps {
    lassign $entry name kind
    if {$kind eq "port"} {
        lassign $entry name kind port buffered
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "b0 eco: no port $port" }
        set net [$bterm getNet]
        # the start drives its logic from the port's input buffer, so the new gates take that buffer's output
        set loads [$net getITerms]
        if {[llength $loads] == 1} {
            set input [[lindex $loads 0] getInst]
            if {[regexp {^(BUF|HB)} [[$input getMaster] getName]]} { set net [[$input findITerm Y] getNet] }
        }
    } else {
        lassign $entry name kind inst_name pin buffered
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "b0 eco: no start instance $inst_name" }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            connect $inst $pin $net
        }
    }
    if {$buffered} {
        set buffer [add_cell $tap_buffer b0_tap_$tap_count]
        incr tap_count
        connect $buffer A $net
        set net [odb::dbNet_create $block $name]
        connect $buffer Y $net
    }
    dict set cone_nets $name $net
}

proc cone_net {name} {
    global block cone_nets
    if {![dict exists $cone_nets $name]} {
        if {[$block findNet $name] ne "NULL"} { error "b0 eco: net $name exists already" }
        dict set cone_nets $name [odb::dbNet_create $block $name]
    }
    dict get $cone_nets $name
}

# registers
# new flops are the scan flops of their synthesized drive and flavour
set old_d_nets {}
set register_clocks [dict create]
foreach entry $cone_registers {
    lassign $entry kind name master d_net clock
    if {$kind eq "new"} {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master -> size vt]} { error "b0 eco: $name is a $master, which has no scan twin" }
        set inst [add_cell SDFHx${size}_ASAP7_75t_$vt $name]
        dict set register_clocks $name $clock
    } else {
        set inst [$block findInst $name]
        set old [[$inst findITerm D] getNet]
        [$inst findITerm D] disconnect
        lappend old_d_nets [$old getName]
        dict set touched [$old getName] 1
    }
    connect $inst D [cone_net $d_net]
}
foreach entry $cone_outputs {
    lassign $entry name pin net
    connect [$block findInst $name] $pin [cone_net $net]
}

# gates of the cones
foreach entry $cone_cells {
    lassign $entry name master pins
    set inst [add_cell $master $name]
    foreach {pin net} $pins { connect $inst $pin [cone_net $net] }
}
puts "b0 cells added [dict size $added] taps [llength $cone_taps] buffered $tap_count"

# gates that drive nothing now, swept back from the changed registers' old data nets
proc has_load {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}
set removed [dict create]
set queue $old_d_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [has_load $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [is_register $master] || [string match ICG* [$master getName]] || [$driver isDoNotTouch]} continue
    set outputs 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr outputs }
    }
    if {$outputs} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
            lappend queue [$input getName]
            dict set touched [$input getName] 1
        }
    }
    dict set removed [$driver getName] 1
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} { dict unset touched $name }
}
puts "b0 cells removed [dict size $removed]"

# first places of the new cells
# Each new cell starts at the mean of the pins that it connects, start cells and ports held, and
# the means are taken again until they settle; the placer then finds free sites beside them.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# clock group of a flop: the clock port or clock gate behind its clock pin, through the tree's buffers
proc clock_group {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return "gate [$driver getName]" }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# leaf clock nets of each group, with the flops on them
set leaves [dict create]
set flop_groups [dict create]
set leaf_groups [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $added [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_groups [$net getName]]} { dict set leaf_groups [$net getName] [clock_group $net] }
    set group [dict get $leaf_groups [$net getName]]
    dict set flop_groups [$inst getName] $group
    dict lappend leaves $group [list $inst $net]
}

# A new flop goes to its unit, the centre of the start flops of the same top-level instance and clock group
# (the demand counters beside the input FIFO, the marks in the counters unit, the snapshot bits with the
# snapshot's own flops, the shadow bits in the ring node), and only the gates between them follow their
# neighbours. A flop pulled towards its far fan-out stretched its own cone (b0-1g-4) and took its gated clock
# across the block (b0-so-1).
set unit_sums [dict create]
dict for {group entries} $leaves {
    foreach entry $entries {
        set flop [lindex $entry 0]
        set key [list [lindex [split [$flop getName] .] 0] $group]
        lassign [centre $flop] x y
        if {[dict exists $unit_sums $key]} { lassign [dict get $unit_sums $key] sum_x sum_y count } else { lassign {0 0 0} sum_x sum_y count }
        dict set unit_sums $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    }
}
set anchored [dict create]
foreach name [dict keys $register_clocks] {
    set key [list [lindex [split $name .] 0] [dict get $register_clocks $name]]
    if {![dict exists $unit_sums $key]} { error "b0 eco: no start flop of unit $key for $name" }
    lassign [dict get $unit_sums $key] sum_x sum_y count
    dict set anchored $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set known [dict create]
set neighbours [dict create]
foreach name [dict keys $added] {
    set inst [$block findInst $name]
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst} { lappend others [$other_inst getName] }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    dict set neighbours $name $others
}
foreach {name state} $start {
    if {[dict exists $removed $name]} continue
    dict set known $name [centre [$block findInst $name]]
}
dict for {name point} $anchored { dict set known $name $point }
for {set round 0} {$round < 30} {incr round} {
    foreach name [dict keys $added] {
        if {[dict exists $anchored $name]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [dict get $neighbours $name] {
            if {[llength $other] == 2} {
                lassign $other x y
            } elseif {[dict exists $known $other]} {
                lassign [dict get $known $other] x y
            } else continue
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} { dict set known $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
set core [$block getCoreArea]
foreach name [dict keys $added] {
    if {![dict exists $known $name]} { error "b0 eco: $name has no placed neighbour" }
    set inst [$block findInst $name]
    lassign [dict get $known $name] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# placement of the new cells with every start cell locked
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
place_only [dict keys $added]
check_placement -verbose
set distance 0
foreach name [dict keys $added] {
    lassign [dict get $known $name] x y
    lassign [centre [$block findInst $name]] cx cy
    set distance [expr {max($distance, abs($cx - $x) + abs($cy - $y))}]
}
puts [format "b0 cells placed %d, largest move from the first place %.1f um" [dict size $added] [expr {$distance / [$block getDbUnitsPerMicron]}]]

# new flops on the leaf clock net and the scan enable net of the nearest flop of their group
# A leaf net takes at most a fifth more sinks (four at least), because a bunch of new sinks on one leaf
# delays its clock against the rest of the tree and costs hold on the start's paths into it.
set leaf_count [dict create]
proc leaf_room {net} {
    global leaf_count
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set taken [expr {[dict exists $leaf_count [$net getName]] ? [dict get $leaf_count [$net getName]] : 0}]
    expr {$taken < max(4, $sinks / 5)}
}
foreach name [dict keys $register_clocks] {
    set group [dict get $register_clocks $name]
    if {![dict exists $leaves $group]} { error "b0 eco: no leaf clock net of $group for $name" }
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    set best ""
    foreach entry [dict get $leaves $group] {
        lassign $entry flop net
        if {![leaf_room $net]} continue
        lassign [centre $flop] fx fy
        set length [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $length < $best} {
            set best $length
            set best_net $net
            set best_flop $flop
        }
    }
    if {$best eq ""} { error "b0 eco: every leaf clock net of $group is full" }
    connect $inst CLK $best_net
    connect $inst SE [[$best_flop findITerm SE] getNet]
    dict set flop_groups $name $group
    dict incr leaf_count [$best_net getName]
}
puts "b0 leaf clock nets taking new flops [dict size $leaf_count]: [join [lsort [dict keys $leaf_count]] { }]"

# scan links
# Each new flop goes into the link of the nearest flop whose scan input comes from a flop of the same
# clock group, so that no chain crosses a domain or the order of a clock gate's flops.
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
foreach name [lsort [dict keys $register_clocks]] {
    set inst [$block findInst $name]
    set group [dict get $flop_groups $name]
    lassign [centre $inst] x y
    set best ""
    foreach {other other_group} $flop_groups {
        if {$other_group ne $group || $other eq $name} continue
        set next [$block findInst $other]
        if {[[$next findITerm SI] getNet] eq "NULL"} continue
        lassign [centre $next] fx fy
        set length [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best ne "" && $length >= $best} continue
        set source [scan_source [$next findITerm SI]]
        if {$source eq "" || ![dict exists $flop_groups [$source getName]] || [dict get $flop_groups [$source getName]] ne $group} continue
        set best $length
        set best_next $next
    }
    if {$best eq ""} { error "b0 eco: no scan link of $group for $name" }
    set link [[$best_next findITerm SI] getNet]
    [$best_next findITerm SI] disconnect
    connect $inst SI $link
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        connect $inst QN $output
    }
    connect $best_next SI $output
}
puts "b0 flops stitched [dict size $register_clocks]"

# repair at the ECO's placement, as the layout's own placement stage repairs, on the change alone
# Start cells and the start's untouched nets are held, so only new cells are sized and only new or touched
# nets are buffered; the new cells then go to legal sites with every start cell locked.
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net isDoNotTouch] || ![dict exists $start_wires $name] || [dict exists $touched $name]} continue
    $net setDoNotTouch 1
    lappend held $net
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
source $::env(DESIGN_REPAIR_TCL)
repair_timing -setup
foreach net $held { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 0 }
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} { lappend new_cells [$inst getName] }
}
foreach name $new_cells {
    if {![dict exists $added $name]} {
        dict set added $name 1
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
}
place_only $new_cells
puts "b0 cells after the placement repair [llength $new_cells]"

# timing at the ECO's placement, and its database for the path classes
estimate_parasitics -placement
report_stage b0_placed
write_db $build_dir/placed.odb

# routing of every net that the edits touched
# a net that the repair removed is gone from the database
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "b0 nets opened for routing [dict size $touched]"
global_route -end_incremental -congestion_report_file $build_dir/b0_congestion.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/b0_route_drc.rpt -verbose 1

# timing at the late kit's capacitance, on the router's extraction until the DEF is written
proc time_layout {stage label {def ""}} {
    global kit_dir build_dir
    if {$def eq ""} {
        extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
        write_spef $build_dir/$stage.spef
        foreach corner {slow fast} { read_spef -corner $corner $build_dir/$stage.spef }
    } else {
        read_extraction $def $build_dir/$stage.spef $kit_dir/setRC.tcl $kit_dir/rcx_patterns.rules
    }
    report_stage $stage
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] 0] slack]
    puts [format "b0 %s setup %.1f hold %.1f" $label $setup $hold]
}
time_layout b0_routed "edits routed"

# repair with the start cells locked, so that only new cells and buffers are placed
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# nets of the start layout that no edit touched keep their cells, so the repair acts on the change alone
# The data and scan inputs of start flops on a leaf clock net that took new sinks are left free, since that clock
# now comes later.
set released [dict create]
foreach leaf [dict keys $leaf_count] {
    foreach sink [[$block findNet $leaf] getITerms] {
        if {![$sink isInputSignal]} continue
        foreach pin {D SI} {
            set iterm [[$sink getInst] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict set released [[$iterm getNet] getName] 1
        }
    }
}
set held {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net isDoNotTouch] || ![dict exists $start_wires $name] || [dict exists $touched $name]} continue
    if {[dict exists $released $name]} continue
    $net setDoNotTouch 1
    lappend held $net
}
puts "b0 start nets held from the repair [llength $held], left free behind leaves with new sinks [dict size $released]"
set rc_rules $kit_dir/rcx_patterns.rules
source $::env(ROUTED_REPAIR_TCL)
foreach net $held { $net setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
write_db $build_dir/repaired.odb

source [file dirname [info script]]/b0_spares.tcl
filler_placement $fill_cells
global_connect

# checks on the layout
check_placement -verbose
source $::env(WIRING_CHECK_TCL)
set antennas [check_antennas -report_file $build_dir/b0_antennas.rpt]
set drc_report $build_dir/b0_drc.rpt
source $::env(DRC_CHECK_TCL)
set report [open $drc_report]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "b0 wiring faults $opens antenna violations $antennas router markers $markers"

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $banned_set [[$inst getMaster] getName]]} { incr left }
}
puts "b0 banned instances $left"

# instances and nets changed against the start
set added_names {}
set resized {}
set moved {}
set kept [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added_names $name
        continue
    }
    dict set kept $name 1
    lassign [dict get $start $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { lappend resized "$name $master [[$inst getMaster] getName]" }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}
set removed_names {}
foreach name [dict keys $start] {
    if {![dict exists $kept $name]} { lappend removed_names $name }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_state $net]} { lappend rerouted $name }
}
set file [open $build_dir/b0_changes.rpt w]
foreach {kind names} [list added $added_names resized $resized moved $moved removed $removed_names rerouted $rerouted] {
    foreach name $names { puts $file "$kind $name" }
}
close $file
puts [format "b0 instances added %d removed %d resized %d moved %d" [llength $added_names] [llength $removed_names] \
    [llength $resized] [llength $moved]]
puts "b0 nets rerouted [llength $rerouted]"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

time_layout final end $build_dir/final.def
