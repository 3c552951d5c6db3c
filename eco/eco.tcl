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
# ROUTE_THREADS lets a trial share the machine; the signed-off layout was routed on route_threads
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

# allowed cells by function
# Functions go by the name in front of the drive, so AO22 never takes an AOI22 cell. Equal widths go by name.
set allowed [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[dict exists $banned_set $name]} continue
        if {[regexp {^([A-Z][A-Za-z0-9]*?)(x[0-9p]+[A-Za-z]*)_ASAP7_75t_(R|L|SL)$} $name -> function drive flavour]} {
            dict lappend allowed $function,$flavour [list [$master getWidth] $name]
        }
    }
}
proc smallest_allowed {function flavour} {
    global allowed
    if {![dict exists $allowed $function,$flavour]} { return "" }
    lindex [lsort -integer -index 0 [lsort -index 1 [dict get $allowed $function,$flavour]]] 0 1
}

proc signal_pins {master io} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io} { lappend names [$mterm getName] }
    }
    lsort $names
}

proc pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

# pins whose shapes differ between two masters; their wires must be redrawn
proc changed_pins {old new} {
    set names {}
    foreach mterm [$old getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} { lappend names [$mterm getName] }
    }
    return $names
}

# inputs of an AND-OR cell in groups, as its pins are named: A1 A2 B C, or B1 for a group of one in some cells
proc input_groups {master sizes} {
    set pins [signal_pins $master INPUT]
    set groups {}
    set letter 0
    foreach size [split $sizes ""] {
        set name [lindex {A B C D E F} $letter]
        incr letter
        set group {}
        if {$size == 1 && $name in $pins} {
            set group [list $name]
        } else {
            for {set i 1} {$i <= $size} {incr i} { lappend group $name$i }
        }
        lappend groups $group
    }
    if {[lsort [concat {*}$groups]] ne $pins} { return {} }
    return $groups
}

# rebuild of a function that is banned in every drive
# AOI is the NOR of an AND of each input group, OAI the NAND of an OR of each group; a group of one input goes
# straight to the last gate. The AND-OR or OR-AND cell of the same groups with an inverter is taken instead
# where it is narrower. Each step is {master {pin source ...}}, a source being an input of the banned cell or
# #k for the output of step k, and the last step drives the banned cell's output.
proc rebuild_plan {name} {
    global db
    if {![regexp {^(AOI|OAI)([0-9]+)x[0-9p]+_ASAP7_75t_(R|L|SL)$} $name -> kind sizes flavour]} {
        error "banned cell $name is no AOI or OAI cell"
    }
    set groups [input_groups [$db findMaster $name] $sizes]
    if {$groups eq ""} { error "the pins of $name do not follow its function name" }

    set inner [dict get {AOI AND OAI OR} $kind]
    set outer [dict get {AOI NOR OAI NAND} $kind]
    set plan {}
    set sources {}
    foreach group $groups {
        if {[llength $group] == 1} {
            lappend sources [lindex $group 0]
            continue
        }
        set cell [smallest_allowed $inner[llength $group] $flavour]
        if {$cell eq ""} { error "no allowed $inner[llength $group] cell to rebuild $name" }
        set connections {}
        foreach pin [signal_pins [$db findMaster $cell] INPUT] input $group { lappend connections $pin $input }
        lappend sources "#[llength $plan]"
        lappend plan [list $cell $connections]
    }
    set cell [smallest_allowed $outer[llength $groups] $flavour]
    if {$cell eq ""} { error "no allowed $outer[llength $groups] cell to rebuild $name" }
    set connections {}
    foreach pin [signal_pins [$db findMaster $cell] INPUT] source $sources { lappend connections $pin $source }
    lappend plan [list $cell $connections]

    set twin [smallest_allowed [dict get {AOI AO OAI OA} $kind]$sizes $flavour]
    set inverter [smallest_allowed INV $flavour]
    if {$twin eq "" || $inverter eq ""} { return $plan }
    set twin_groups [input_groups [$db findMaster $twin] $sizes]
    if {$twin_groups eq ""} { return $plan }
    set width 0
    foreach step $plan { incr width [[$db findMaster [lindex $step 0]] getWidth] }
    if {[[$db findMaster $twin] getWidth] + [[$db findMaster $inverter] getWidth] < $width} {
        set connections {}
        foreach pin [concat {*}$twin_groups] input [concat {*}$groups] { lappend connections $pin $input }
        set plan [list [list $twin $connections] [list $inverter [list A #0]]]
    }
    return $plan
}

# the allowed twin of a banned cell: the smallest allowed drive of its function and flavour, the L flavour of
# the same cell for an SL flop, latch or clock gate, or nothing where the function must be rebuilt
proc allowed_twin {name} {
    global db banned_set
    if {![regexp {^(.*?)(x[0-9p]+[A-Za-z]*)_ASAP7_75t_(R|L|SL)$} $name -> function drive flavour]} {
        error "banned cell $name has no drive in its name"
    }
    set twin [smallest_allowed $function $flavour]
    if {$twin eq "" && $flavour eq "SL"} {
        set other ${function}${drive}_ASAP7_75t_L
        if {[$db findMaster $other] ne "NULL" && ![dict exists $banned_set $other]} { set twin $other }
    }
    return $twin
}

proc new_name {prefix} {
    global block eco_count
    while 1 {
        set name $prefix[incr eco_count]
        if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} { return $name }
    }
}
set eco_count 0

# placement of some cells with every other one locked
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

# signal nets of a cell, as a dict
proc net_names {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] 1 }
    }
    return $names
}

# routing of the nets given, closing an incremental session
proc route_nets {names} {
    global block build_dir bottom_layer top_layer
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build_dir/eco_route_drc.rpt -verbose 1
}

# cells among those given whose outline comes within 0.5 um of a marker of the router's report
proc cells_at_markers {report names} {
    global block
    set scale [$block getDbUnitsPerMicron]
    set margin [expr {round(0.5 * $scale)}]
    set file [open $report]
    set boxes [regexp -all -inline -line {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $file]]
    close $file
    set near {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        foreach {match x0 y0 x1 y1} $boxes {
            if {[$box xMin] - $margin <= $x1 * $scale && [$box xMax] + $margin >= $x0 * $scale &&
                [$box yMin] - $margin <= $y1 * $scale && [$box yMax] + $margin >= $y0 * $scale} {
                lappend near $name
                break
            }
        }
    }
    return $near
}

# banned cells
set found {}
foreach inst [$block getInsts] {
    if {[dict exists $banned_set [[$inst getMaster] getName]]} { lappend found $inst }
}
puts "eco banned instances at the start [llength $found]"

# timing at the late kit's capacitance
# A layout with banned cells cannot be timed on the late kit, whose Liberty lacks them, so it is timed after
# its edits are routed. Until its DEF is written it is timed on the router's own extraction, on which the
# routed repair also acts, and the final figures are taken on the DEF as sign-off extracts it.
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
    puts [format "eco %s setup %.1f hold %.1f" $label $setup $hold]
    list $setup $hold
}
if {[llength $found] == 0} {
    lassign [time_layout eco_start start] setup_worst hold_worst
    set open [expr {$setup_worst < 0 || $hold_worst < $routed_hold_margin}]
} else {
    set open 1
}

set replaced {}
if {$open} {
    remove_fillers
    global_route -start_incremental
    set edited [dict create]
    set kept_place [dict create]
    set touched [dict create]
    set swaps 0

    # resize or rebuild each banned instance
    set plans [dict create]
    set twins [dict create]
    set pin_changes [dict create]
    foreach inst $found {
        set name [[$inst getMaster] getName]
        if {![dict exists $twins $name]} { dict set twins $name [allowed_twin $name] }
        set twin [dict get $twins $name]
        if {$twin ne ""} {
            if {![dict exists $pin_changes $name]} {
                dict set pin_changes $name [changed_pins [$inst getMaster] [$db findMaster $twin]]
            }
            incr swaps
            if {![$inst swapMaster [$db findMaster $twin]]} { error "[$inst getName] cannot take $twin" }
            foreach pin [dict get $pin_changes $name] {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} { dict set touched [$net getName] 1 }
            }
            dict set edited [$inst getName] 1
            continue
        }

        if {![dict exists $plans $name]} { dict set plans $name [rebuild_plan $name] }
        set nets [dict create]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                set net [$iterm getNet]
                if {$net eq "NULL"} { error "[$inst getName] has no net on [[$iterm getMTerm] getName]" }
                dict set nets [[$iterm getMTerm] getName] $net
                dict set touched [$net getName] 1
            }
        }
        set output [dict get $nets [signal_pins [$inst getMaster] OUTPUT]]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set steps [dict get $plans $name]
        set instance [$inst getName]
        if {[[$db findMaster [lindex $steps end 0]] getWidth] > [[$inst getMaster] getWidth]} {
            error "the last cell of the rebuild of $name is wider than $name"
        }
        odb::dbInst_destroy $inst

        # The last gate keeps the instance's name and place, since it is never wider, and only the new cells
        # before it are placed.
        set cells {}
        set step_nets {}
        foreach step $steps {
            lassign $step cell connections
            set master [$db findMaster $cell]
            set last [expr {[llength $cells] == [llength $steps] - 1}]
            set new [odb::dbInst_create $block $master [expr {$last ? $instance : [new_name eco_]}]]
            $new setOrient $orient
            $new setLocation $x $y
            $new setPlacementStatus PLACED
            foreach {pin source} $connections {
                if {[string index $source 0] eq "#"} {
                    set net [lindex $step_nets [string range $source 1 end]]
                } else {
                    set net [dict get $nets $source]
                }
                [$new findITerm $pin] connect $net
            }
            if {$last} {
                set net $output
            } else {
                set net [odb::dbNet_create $block [new_name eco_net_]]
                dict set touched [$net getName] 1
            }
            [$new findITerm [signal_pins $master OUTPUT]] connect $net
            lappend step_nets $net
            lappend cells [$new getName]
            if {$last} {
                dict set kept_place [$new getName] 1
            } else {
                dict set edited [$new getName] 1
            }
        }
        lappend replaced "$instance $name [join $cells { }]"
    }
    puts [format "eco resized %d rebuilt %d with %d new cells" $swaps [llength $replaced] [expr {[dict size $edited] - $swaps}]]

    # placement of the new cells and of the resized cells that grew wider alone
    set movable {}
    foreach name [dict keys $edited] {
        if {[dict exists $start $name] && [[[$block findInst $name] getMaster] getWidth] <=
            [[$db findMaster [lindex [dict get $start $name] 0]] getWidth]} continue
        lappend movable $name
    }
    puts "eco cells to place [llength $movable]"
    place_only $movable
    check_placement -verbose

    # wires of the nets whose pins changed or moved
    foreach name [dict keys $edited] {
        set inst [$block findInst $name]
        if {[dict exists $start $name] && [lrange [cell_state $inst] 1 end] eq [lrange [dict get $start $name] 1 end]} continue
        set touched [dict merge $touched [net_names $inst]]
    }
    puts "eco nets opened for routing [dict size $touched]"
    route_nets [dict keys $touched]

    # router markers at edited cells
    # An edited cell that abuts a flop can leave a pin with no legal way in on M2. Such a cell gets a gap of
    # one site on each side, and is placed and routed again.
    for {set round 1} {$round <= 3} {incr round} {
        set near [cells_at_markers $build_dir/eco_route_drc.rpt [dict keys $edited]]
        if {[llength $near] == 0} break
        puts "eco round $round moves [llength $near] cells at router markers: [join $near { }]"
        global_route -start_incremental
        set_placement_padding -instances [get_cells $near] -left 1 -right 1
        place_only $near
        set nets [dict create]
        foreach name $near { set nets [dict merge $nets [net_names [$block findInst $name]]] }
        route_nets [dict keys $nets]
    }

    # repair at the late kit's capacitance
    if {[llength $found] > 0} { time_layout eco_routed "edits routed" }
    set rc_rules $kit_dir/rcx_patterns.rules
    source $::env(ROUTED_REPAIR_TCL)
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
    if {[dict exists $banned_set [[$inst getMaster] getName]]} { incr left }
}
puts "eco banned instances at the end $left"

# instances and nets changed
# A rebuilt instance keeps its name on its last gate, so it counts as replaced, not resized.
set rebuilt [dict create]
foreach entry $replaced { dict set rebuilt [lindex $entry 0] 1 }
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
    if {[[$inst getMaster] getName] ne $master && ![dict exists $rebuilt $name]} {
        lappend resized "$name $master [[$inst getMaster] getName]"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}
set removed {}
foreach name [dict keys $start] {
    if {![dict exists $kept $name]} { lappend removed $name }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_state $net]} { lappend rerouted $name }
}
set changed [llength [lsort -unique [concat $added [lmap entry $resized {lindex $entry 0}] [dict keys $rebuilt] $moved $removed]]]
set file [open $build_dir/eco_changes.rpt w]
foreach {kind names} [list added $added resized $resized replaced $replaced moved $moved removed $removed rerouted $rerouted] {
    foreach name $names { puts $file "$kind $name" }
}
close $file
puts [format "eco instances changed %d: resized %d replaced %d added %d moved %d removed %d" $changed \
    [llength $resized] [llength $replaced] [llength $added] [llength $moved] [llength $removed]]
puts "eco nets rerouted [llength $rerouted]"

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog $build_dir/eco.v

time_layout eco end $build_dir/eco.def
