# clock domain of a flop, traced back through clock gates and tree buffers to a port
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nearest-neighbour path through the flops of one chain from its northmost flop; a step into another leaf
# costs a little, and one into a leaf clocked later than the current one costs a long detour, since that
# hop is the one that needs hold delay
proc scan_path {flops} {
    set left {}
    foreach flop $flops {
        lassign [scan_centre $flop] x y
        lappend left [list $flop $x $y [dict get $::scan_flop_leaf $flop] [dict get $::scan_leaf_arrival [dict get $::scan_flop_leaf $flop]]]
    }
    set start 0
    set index 0
    foreach item $left {
        if {[lindex $item 2] > [lindex $left $start 2]} { set start $index }
        incr index
    }
    set current [lindex $left $start]
    set left [lreplace $left $start $start]
    set path [list [lindex $current 0]]
    while {[llength $left]} {
        lassign $current - cx cy cleaf carrival
        set best 0
        set best_cost inf
        set index 0
        foreach item $left {
            lassign $item - x y leaf arrival
            set cost [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$leaf ne $cleaf} {
                set cost [expr {$cost + $::scan_leaf_cost}]
                if {$arrival - $carrival > $::scan_order_delta} { set cost [expr {$cost + $::scan_late_cost}] }
            }
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        set current [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend path [lindex $current 0]
    }
    return $path
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_leaf_cost [expr {$scan_order_leaf_cost * $dbu}]
set scan_late_cost [expr {$scan_order_late_cost * $dbu}]

# scan flops by clock leaf, with the leaf's place and mean late arrival
set leaf_flops [dict create]
set domain [dict create]
set old_inputs {}
set scan_flop_leaf [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaf_flops $leaf $inst
    dict set scan_flop_leaf $inst $leaf
    if {![dict exists $domain $leaf]} { dict set domain $leaf [scan_clock_port $inst] }
    set input [[$inst findITerm SI] getNet]
    if {$input ne "NULL"} { lappend old_inputs [$input getName] }
}
set scan_leaf_arrival [dict create]
set core_leaves {}
set apb_flops {}
dict for {leaf flops} $leaf_flops {
    set xs [lmap inst $flops { lindex [scan_centre $inst] 0 }]
    set arrivals [lmap inst $flops { get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise }]
    dict set scan_leaf_arrival $leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    switch [dict get $domain $leaf] {
        clk { lappend core_leaves [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] }
        pclk { lappend apb_flops {*}$flops }
        default { error "scan flops on clock leaf $leaf have no clock from a port" }
    }
}

# chains of equal length from the leaves taken west to east; a leaf cut by a chain end goes to both
set core_chains [expr {$scan_chains - 1}]
set west_to_east {}
foreach item [lsort -integer -index 1 $core_leaves] {
    set flops [dict get $leaf_flops [lindex $item 0]]
    lappend west_to_east {*}[lmap item [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [scan_centre $inst] 0] }]] { lindex $item 0 }]
}
set core_flops [llength $west_to_east]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $core_flops / $core_chains}]
    set last [expr {($chain + 1) * $core_flops / $core_chains - 1}]
    dict set chains $chain [lrange $west_to_east $first $last]
}
dict set chains $scan_pclk_chain $apb_flops

# no chain ends on the first stage of a synchronizer
proc scan_sync_first {inst} {
    foreach pattern $::scan_sync_first {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# stitch each chain from its scan input port to its scan output port
set leaf_changes 0
set late_changes 0
dict for {chain flops} $chains {
    set order [scan_path $flops]
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        set from_leaf [dict get $scan_flop_leaf $from]
        set to_leaf [dict get $scan_flop_leaf $to]
        if {$from_leaf eq $to_leaf} continue
        incr leaf_changes
        if {[dict get $scan_leaf_arrival $to_leaf] - [dict get $scan_leaf_arrival $from_leaf] > $scan_order_delta} { incr late_changes }
    }
    set end [expr {[llength $order] - 1}]
    set last $end
    while {$last > 0 && [scan_sync_first [lindex $order $last]]} { incr last -1 }
    if {$last < $end} {
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }

    # the ports keep the buffers that the repair put at them
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [lmap iterm [$previous getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        lappend old_inputs [[$input getNet] getName]
        $input disconnect
        $input connect $previous
    } else {
        $port disconnect
        $port connect $previous
    }
    puts "scan order: chain $chain has [llength $order] flops"
}
puts "scan order: $leaf_changes changes of leaf, $late_changes of them into a leaf clocked over $scan_order_delta ps later"

# repair buffers that fed only the old order are left without a load
set removed 0
foreach name [lsort -unique $old_inputs] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}
puts "scan order: $removed repeaters of the old order removed"
