source [file dirname [info script]]/../flow/config.tcl

set kit_dir $::env(KIT_DIR)
source $::env(PATCH_TCL)

foreach lef $lef_files { read_lef $lef }
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# start of the ECO
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc iterm_place {iterm} {
    centre [$iterm getInst]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# spares of the base, unused ones by master
# A spare is unused while every input is on its group's tie net and its output drives nothing.
set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    incr spare_count
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { set used 1 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_* [$net getName]])} { set used 1 }
    }
    if {!$used} { dict lappend free $master $inst }
}
if {$spare_count == 0} { error "b1 eco: the base has no spare cells" }
puts "b1 spares in the base $spare_count, unused [expr {[llength [concat {*}[dict values $free]]]}]"

set touched [dict create]
set used_spares {}
proc take_spare {master x y} {
    global free used_spares
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "b1 eco: no unused spare $master left"
    }
    set best ""
    set best_length 0
    foreach inst [dict get $free $master] {
        lassign [centre $inst] sx sy
        set length [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $length < $best_length} {
            set best $inst
            set best_length $length
        }
    }
    set left {}
    foreach inst [dict get $free $master] {
        if {$inst ne $best} { lappend left $inst }
    }
    dict set free $master $left
    lappend used_spares [list [$best getName] $master $best_length]
    return $best
}

# pins move between nets only: each move marks both nets for routing
proc move_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "b1 eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# nets of the patch: base nets by name, the rest new
set nets [dict create]
foreach {port name} $patch_inputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "b1 eco: base net $name of the patch is missing" }
    dict set nets $port $net
}
proc patch_net {name} {
    global nets block
    if {![dict exists $nets $name]} {
        set net [odb::dbNet_create $block b1_$name]
        if {$net eq "NULL"} { error "b1 eco: net b1_$name exists already" }
        dict set nets $name $net
    }
    dict get $nets $name
}
# a new register's output net takes the register's name, by which the equivalence checks pair it, since the
# spare flop keeps its own
foreach entry $patch_flops {
    lassign $entry name clock data output
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "b1 eco: net $name exists already" }
    dict set nets $output $net
}
foreach {target source} $patch_assigns {
    if {[dict exists $nets $source]} { dict set nets $target [dict get $nets $source] }
}

# places the patch pulls towards: the drivers of its base nets and the pins of the changed registers
proc net_anchor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [iterm_place $iterm] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}
set anchors [dict create]
foreach {port name} $patch_inputs {
    set place [net_anchor [dict get $nets $port]]
    if {$place ne ""} { dict set anchors $port $place }
}
foreach entry $patch_changed {
    lassign $entry register data
    set inst [$block findInst $register]
    if {$inst eq "NULL"} { error "b1 eco: changed register $register is not in the base" }
    dict set anchors $data [centre $inst]
}

# each new flop sits at the mean of the base nets in its cone, found through the patch gates
proc cone_inputs {net_name} {
    global patch_gates patch_inputs
    set found {}
    set queue [list $net_name]
    set seen [dict create]
    while {[llength $queue]} {
        set name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[dict exists $patch_inputs $name]} { lappend found $name; continue }
        foreach gate $patch_gates {
            lassign $gate gate_name master pins
            if {[lsearch -exact [dict values $pins] $name] < 0} continue
            dict for {pin net} $pins {
                if {$net ne $name} { lappend queue $net }
            }
        }
    }
    return $found
}
proc mean {places} {
    set sx 0
    set sy 0
    foreach place $places {
        lassign $place x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]
}

# the spare flops' master: the flop type of the base's spares
set flop_master ""
foreach master [dict keys $free] {
    if {[string match SDFH* $master]} { set flop_master $master }
}
if {$flop_master eq ""} { error "b1 eco: no unused spare flop" }

set flop_cells [dict create]
foreach entry $patch_flops {
    lassign $entry name clock data output
    set places {}
    foreach port [cone_inputs $data] {
        if {[dict exists $anchors $port]} { lappend places [dict get $anchors $port] }
    }
    if {[llength $places] == 0} { error "b1 eco: new register $name has no base net in its cone" }
    lassign [mean $places] x y
    set inst [take_spare $flop_master $x $y]
    dict set flop_cells $name $inst
    dict set anchors $output [centre $inst]
    dict set anchors $data [centre $inst]
    puts "b1 new register $name on spare [$inst getName]"
}

# patch gates on the nearest unused spare of their type, those with most known connections first
set left $patch_gates
set gate_cells [dict create]
while {[llength $left]} {
    set best_index -1
    set best_known -1
    set index 0
    foreach gate $left {
        lassign $gate name master pins
        set known 0
        foreach net [dict values $pins] {
            if {[dict exists $anchors $net]} { incr known }
        }
        if {$known > $best_known} {
            set best_known $known
            set best_index $index
        }
        incr index
    }
    set gate [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    lassign $gate name master pins
    set places {}
    foreach net [dict values $pins] {
        if {[dict exists $anchors $net]} { lappend places [dict get $anchors $net] }
    }
    if {[llength $places] == 0} { set places [dict values $anchors] }
    lassign [mean $places] x y
    set inst [take_spare $master $x $y]
    dict set gate_cells $name $inst
    foreach net [dict values $pins] {
        if {![dict exists $anchors $net]} { dict set anchors $net [centre $inst] }
    }
}

# connections of the patch gates
foreach gate $patch_gates {
    lassign $gate name master pins
    set inst [dict get $gate_cells $name]
    dict for {pin net_name} $pins {
        move_pin $inst $pin [patch_net $net_name]
    }
}

# changed registers take their new data net, and their old data gates stay where they are, driving nothing
foreach entry $patch_changed {
    lassign $entry register data
    move_pin [$block findInst $register] D [patch_net $data]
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
set group_of_leaf [dict create]
set group_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $group_of_leaf [$net getName]]} { dict set group_of_leaf [$net getName] [clock_group $net] }
    dict lappend group_flops [dict get $group_of_leaf [$net getName]] $inst
}

# scan source of a flop's scan input, through buffers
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

# new flops: data from the patch, the nearest leaf clock net and scan enable of their group that are wired on
# the lower layers alone, and a place in the nearest scan link of that group so wired, between two neighbours
# that are no synchronizer's first stage
# A net that gains a pin is routed again on the lower layers, so one wired higher would change the upper masks.
foreach entry $patch_flops {
    lassign $entry name clock data output
    set inst [dict get $flop_cells $name]
    set group "port $clock"
    if {![dict exists $group_flops $group]} { error "b1 eco: no flop of clock group $group in the base" }
    lassign [centre $inst] x y
    set nearest ""
    set enable ""
    set link ""
    foreach other [dict get $group_flops $group] {
        lassign [centre $other] ox oy
        set length [expr {abs($ox - $x) + abs($oy - $y)}]
        if {($nearest eq "" || $length < $nearest_length) && ![upper_wiring [[$other findITerm CLK] getNet]]} {
            set nearest $other
            set nearest_length $length
        }
        set enable_net [[$other findITerm SE] getNet]
        if {$enable_net ne "NULL" && ($enable eq "" || $length < $enable_length) && ![upper_wiring $enable_net]} {
            set enable $enable_net
            set enable_length $length
        }
        set link_net [[$other findITerm SI] getNet]
        if {$link_net eq "NULL" || [upper_wiring $link_net] || [regexp {(^|\.)stage1\$} [$other getName]]} continue
        set source [scan_source [$other findITerm SI]]
        if {$source eq "" || [string match spare_* [$source getName]]} continue
        set source_net [[$source findITerm CLK] getNet]
        if {$source_net eq "NULL" || [dict get $group_of_leaf [$source_net getName]] ne $group} continue
        if {$link eq "" || $length < $link_length} {
            set link $other
            set link_length $length
        }
    }
    if {$link eq "" || $nearest eq "" || $enable eq ""} { error "b1 eco: no clock leaf, scan enable or scan link of $group for $name" }
    move_pin $inst D [patch_net $data]
    move_pin $inst QN [patch_net $output]
    move_pin $inst CLK [[$nearest findITerm CLK] getNet]
    move_pin $inst SE $enable
    set previous [[$link findITerm SI] getNet]
    move_pin $inst SI $previous
    move_pin $link SI [patch_net $output]
    dict set added_sinks [$inst getName] [list [[$nearest findITerm CLK] getNet] $nearest]
    puts [format "b1 %s: clock %s beside %s, scan between %s and %s (%.1f um)" $name \
        [[[$nearest findITerm CLK] getNet] getName] [$nearest getName] [$previous getName] [$link getName] \
        [expr {$link_length / 1000.0}]]
}

# the core reset synchronizer's select gate drives B0's reset tap through a spare buffer
set select [$block findInst u_core_reset_sync.u_select]
if {$select eq "NULL"} { error "b1 eco: no core reset select gate" }
set select_net ""
foreach iterm [$select getITerms] {
    if {[$iterm isOutputSignal]} { set select_net [$iterm getNet] }
}
set tap_pins {}
foreach iterm [$select_net getITerms] {
    if {[$iterm isInputSignal] && [string match b0_* [[$iterm getInst] getName]]} { lappend tap_pins $iterm }
}
if {[llength $tap_pins] != 1} { error "b1 eco: [llength $tap_pins] B0 taps on [$select_net getName], one expected" }
set tap [lindex $tap_pins 0]
set buffer_master ""
foreach master [lsort [dict keys $free]] {
    if {[string match BUF* $master] && $buffer_master eq ""} { set buffer_master $master }
}
# beside the select gate, so that the tap's wire no longer loads it
lassign [centre $select] x y
set buffer [take_spare $buffer_master $x $y]
set tap_net [odb::dbNet_create $block b1_reset_tap]
move_pin $buffer A $select_net
move_pin $buffer Y $tap_net
move_pin [$tap getInst] [[$tap getMTerm] getName] $tap_net
puts "b1 reset tap [[$tap getInst] getName] behind spare [$buffer getName] on [$select_net getName]"

# report of the spares used, and those left by type
set file [open $::env(BUILD_DIR)/b1_spares.rpt w]
foreach entry $used_spares {
    lassign $entry name master length
    puts $file [format "used %s %s %.1f" $name $master [expr {$length / 1000.0}]]
}
foreach master [lsort [dict keys $free]] {
    puts $file "left $master [llength [dict get $free $master]]"
}
close $file
puts "b1 spares used [llength $used_spares]"

# nets whose pins changed lose their wires and are routed apart; a net left with one pin needs none
# Those that were wired above the lower layers are listed, since their upper shapes go.
set file [open $::env(BUILD_DIR)/touched.txt w]
set upper_file [open $::env(BUILD_DIR)/b1_upper.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[upper_wiring $net]} { puts $upper_file $name }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $file $name
}
close $file
close $upper_file
puts "b1 nets touched [dict size $touched]"

# no cell added, removed, moved or resized
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { error "b1 eco: cell $name added" }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "b1 eco: cell $name moved or resized"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { error "b1 eco: a cell was removed" }

write_def $::env(BUILD_DIR)/patched.def
