set block [ord::get_db_block]
set db [ord::get_db]

# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} { set source [$inst findITerm A] }
        if {$source eq "NULL"} break
        set net [$source getNet]
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops row band by row band, alternating direction, so that each link is short.
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [centre_of $flop] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Flops behind one clock gate stay together, in groups ordered by their mean height, each group in serpentine order.
# A link between two gated branches, or between a gated and an ungated branch, often needed a hold cell after the tree.
proc gate_order {flops band} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set keyed {}
    dict for {clock members} $groups {
        set sum 0
        foreach flop $members { incr sum [lindex [centre_of $flop] 1] }
        lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend ordered {*}[serpentine [lindex $entry 1] $band]
    }
    return $ordered
}

proc first_stage {flop} { regexp {(^|[./])stage1(\[[0-9]+\])?(\$|$)} [$flop getName] }

# flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port [$inst findITerm CLK]] {
        clk_core { lappend core_flops $inst }
        clk_ring { lappend ring_flops $inst }
        default { error "scan stitch: [$inst getName] has no clock port behind it" }
    }
}

# chains 0 to 14 split the core flops into columns of equal length, chain 15 holds the ring flops
set core_chains [expr {$chain_count - 1}]
set by_x [lmap flop $core_flops { list [lindex [centre_of $flop] 0] $flop }]
set by_x [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
set chains {}
set band [expr {round(2 * $row_height * [$block getDbUnitsPerMicron])}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    dict set chains $chain [gate_order [lrange $by_x $first $last] $band]
}
dict set chains $ring_chain [gate_order $ring_flops $band]

# A chain never ends on the first stage of a synchronizer, so such a flop is moved to the front.
dict for {chain flops} $chains {
    for {set turn 0} {$turn < [llength $flops] && [first_stage [lindex $flops end]]} {incr turn} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    if {[first_stage [lindex $flops end]]} { error "scan stitch: chain $chain holds only first stages" }
    dict set chains $chain $flops
}

# scan_in to SI, QN to the next SI, and the last QN through a buffer to scan_out
# The buffer stands at the port and is kept as it is, since repair otherwise hangs functional loads on the scan output's net.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
dict for {chain flops} $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $net
    }
    set link 0
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_$link"]
            [$flop findITerm QN] connect $net
        }
        incr link
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $port disconnect
    $port connect $out_net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads [lmap iterm [$tie_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {![llength $loads]} {
            foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie_net
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set pin_box [$port getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {[$core xMax] - 2 * [$buffer_master getWidth]}] [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $out_net setDoNotTouch 1
    puts "scan stitch: chain $chain, [llength $flops] flops"
}
