# clock domain of a flop, traced back through clock gates and buffers to a port
proc clock_port {inst} {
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

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a strip of flops in two columns, down the west one and back up the east one, so that both ends lie north
proc snake {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $by_x $half end]]
    lmap item [concat $down $up] { lindex $item 0 }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# an output tied low in the RTL loses its tie cells when the chain takes it over
proc free_port {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0} break
        odb::dbNet_destroy $net
        if {$driver eq ""} break
        set input [$driver findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
    }
}

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}

# chains by domain and place
set core_flops {}
set apb_flops {}
foreach inst $flops {
    switch [clock_port $inst] {
        clk { lappend core_flops $inst }
        pclk { lappend apb_flops $inst }
        default { error "scan flop [$inst getName] has no clock from a port" }
    }
}
set core_chains [expr {$scan_chains - 1}]
set by_x [lmap item [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[centre $inst] }]] { lindex $item 0 }]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    dict set chains $chain [snake [lrange $by_x $first $last]]
}
dict set chains $scan_pclk_chain [snake $apb_flops]

# no chain ends on the first stage of a synchronizer
proc sync_first {inst} {
    foreach pattern $::scan_sync_first {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

dict for {chain order} $chains {
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [sync_first [lindex $order $end]]} { incr end -1 }
    set order [concat [lrange $order 0 $end] [lrange $order [expr {$end + 1}] end]]
    if {$end < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }
    set previous [port_net $block "scan_in\[$chain\]"]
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
    free_port $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts "scan: chain $chain has [llength $order] flops"
    dict set chains $chain $order
}

# scan enable tree, a leaf buffer for each group of nearby flops under trunk buffers
set enable [[$block findBTerm scan_en] getNet]
set leaf_master [[ord::get_db] findMaster $scan_enable_buffer]
set trunk_master [[ord::get_db] findMaster $scan_enable_trunk_buffer]
proc add_buffer {block master name input_net location} {
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $output
}
set groups {}
set members {}
dict for {chain order} $chains {
    foreach inst $order {
        lappend members $inst
        if {[llength $members] == $scan_enable_group} {
            lappend groups $members
            set members {}
        }
    }
}
if {[llength $members]} { lappend groups $members }
set leaves {}
set index 0
foreach group $groups {
    set xs [lmap inst $group { lindex [centre $inst] 0 }]
    set ys [lmap inst $group { lindex [centre $inst] 1 }]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set net [add_buffer $block $leaf_master scan_enable_leaf_$index $enable $location]
    foreach inst $group {
        set se [$inst findITerm SE]
        $se disconnect
        $se connect $net
    }
    lappend leaves [list [$block findInst scan_enable_leaf_$index] {*}$location]
    incr index
}
set trunk_size [expr {int(ceil(sqrt([llength $leaves])))}]
set leaves [lsort -integer -index 1 $leaves]
for {set first 0; set index 0} {$first < [llength $leaves]} {incr first $trunk_size; incr index} {
    set branch [lrange $leaves $first [expr {$first + $trunk_size - 1}]]
    set location [list [expr {[tcl::mathop::+ {*}[lmap item $branch { lindex $item 1 }]] / [llength $branch]}] \
        [expr {[tcl::mathop::+ {*}[lmap item $branch { lindex $item 2 }]] / [llength $branch]}]]
    set net [add_buffer $block $trunk_master scan_enable_trunk_$index $enable $location]
    foreach item $branch {
        set a [[lindex $item 0] findITerm A]
        $a disconnect
        $a connect $net
    }
}
puts "scan: [llength $groups] enable buffers under $index trunk buffers"
