source flow/corners.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
# the tree is routed on M5 and above, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the clock
# the tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
}

# clock gates copied to their registers
# a walker's gated registers spread over most of the die's width, and one gate cell with a subtree of its
# own behind it came out up to 40 ps later than the free registers; each group of registers near one
# another now gets its own gate, sized to drive the group as a leaf buffer would
proc sink_box {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc split_sinks {iterms span size} {
    lassign [sink_box $iterms] x0 y0 x1 y1
    if {[llength $iterms] <= $size && ($x1 - $x0) <= $span && ($y1 - $y0) <= $span} {
        return [list $iterms]
    }
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set keyed [lmap iterm $iterms { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $size] [split_sinks [lrange $sorted $half end] $span $size]
}
proc place_at_centre {inst iterms} {
    lassign [sink_box $iterms] x0 y0 x1 y1
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $inst setPlacementStatus PLACED
}

set gate_master [$db findMaster $clock_gate_cell]
set gate_span [expr {round($clock_gate_span * $dbu)}]
set gates 0
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    set groups [split_sinks $sinks $gate_span $clock_gate_sinks]
    foreach group [lrange $groups 1 end] {
        set name clock_gate_copy_$copies
        set copy [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        place_at_centre $copy $group
        incr copies
    }
    $gate swapMaster $gate_master
    place_at_centre $gate [lindex $groups 0]
    incr gates
}
puts "cts: $gates clock gates with $copies copies"

# test enable buffers
# the copies multiply the test enable's loads, and the router's timer reads the slew of a weak buffer under
# a long net at half of what sign-off reads, so each group of nearby gate test pins gets a buffer of its own
set enable_master [$db findMaster $test_enable_buffer]
set enable_span [expr {round($test_enable_span * $dbu)}]
set enable_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    dict lappend enable_nets [$net getName] [$inst findITerm SE]
}
set enable_buffers 0
dict for {name pins} $enable_nets {
    set source [$block findNet $name]
    foreach group [split_sinks $pins $enable_span $test_enable_loads] {
        set buffer_name test_enable_buffer_$enable_buffers
        set buffer [odb::dbInst_create $block $enable_master $buffer_name]
        set net [odb::dbNet_create $block ${buffer_name}_net]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
        place_at_centre $buffer $group
        incr enable_buffers
    }
}
puts "cts: $enable_buffers test enable buffers"
# the buffer that drives a group's enable buffers stays as it is: the repairs, which time the functional setting
# where the enable is constant, downsized two from BUFx12f to BUFx2 under ten enable buffers each (0.44 ns of
# slew at SS in sign-off, against 0.32)
set enable_drivers 0
dict for {name pins} $enable_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr enable_drivers
        }
    }
}
puts "cts: $enable_drivers enable buffer drivers kept from repair"

# scan enable leaves split by place
# a leaf takes 32 flops in the order of the first stitch, and the placement that follows moves them apart:
# on the first trial of release 1.3 one leaf spanned 78 um and sign-off read 0.337 ns of slew at its far
# scan enables against 0.32, where the flow's timer read 0.25
set scan_span [expr {round($scan_enable_span * $dbu)}]
set leaf_master [$db findMaster $scan_enable_buffer]
set scan_leaves 0
foreach leaf [$block getInsts] {
    if {![string match scan_enable_leaf_* [$leaf getName]]} continue
    set pins [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    set groups [split_sinks $pins $scan_span $scan_enable_group]
    foreach group [lrange $groups 1 end] {
        set buffer_name scan_enable_split_$scan_leaves
        set buffer [odb::dbInst_create $block $leaf_master $buffer_name]
        set net [odb::dbNet_create $block ${buffer_name}_net]
        [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
        place_at_centre $buffer $group
        incr scan_leaves
    }
    place_at_centre $leaf [lindex $groups 0]
}
puts "cts: $scan_leaves scan enable leaves added by place"
detailed_placement

# register tree
# built for skew alone, since the skew limit binds and setup has margin
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none -no_timing \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span

# tree cells and nets from the clock port down
proc tree_cell {inst} {
    regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
set trunk_nets {}
set leaf_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_cell $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend queue $next }
        } else {
            incr sinks
            if {![string match ICG* [[$inst getMaster] getName]]} { incr registers }
        }
    }
    # a clock gate sits high in the tree, so only nets into registers count as leaves
    if {$registers} { lappend leaf_nets $net }
    if {!$sinks} { lappend trunk_nets $net }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock balance on the placement
# done here as well as on the extracted routes, so that the scan order and the hold repair see the balanced
# tree; balanced only on the routes, about a quarter of the leaves moved 16 ps after both
source flow/clock_balance.tcl
estimate_parasitics -placement
puts "cts: [balance_clock clock_delay_tree 1 $clock_balance_window] clock delay buffers"

# SRAM clock pins back on the register tree
# each SRAM pin gets a buffer beside it, hung from the input of the nearest leaf driver or from the level
# above, and sized so that the pin's arrival lies nearest a point about mid-way among the balanced registers
estimate_parasitics -placement
set arrivals {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [get_pins "[$inst getName]/CLK"]
    if {[get_full_name [get_property $clock_pin clocks]] ne "clk"} continue
    lappend arrivals [get_property $clock_pin arrival_max_rise]
}
set target [expr {[tcl::mathfunc::min {*}$arrivals] + $clock_sram_lead}]
puts [format "cts: registers clocked from %.1f to %.1f ps, SRAM target %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

set index 0
foreach pin $sram_pins {
    lassign [centre [$pin getBBox]] px py
    set best ""
    set best_distance inf
    foreach net $leaf_nets {
        set leaf [driver $net]
        if {$leaf eq "NULL"} continue
        lassign [centre [$leaf getBBox]] lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parents [list [[$best findITerm A] getNet]]
    set upper [driver [lindex $parents 0]]
    if {$upper ne "NULL" && [tree_cell $upper]} {
        lappend parents [[$upper findITerm A] getNet]
    }

    set name clock_sram_$index
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # beside the pin, out in the channel that the pins face
    set macro_box [[$pin getInst] getBBox]
    set side [expr {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    $buffer setLocation [expr {int($px + $side * 2.0 * $dbu)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED

    set choice {}
    set choice_error inf
    foreach parent $parents {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $parent
        foreach master $clock_buffers {
            $buffer swapMaster [$db findMaster $master]
            estimate_parasitics -placement
            set arrival [get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise]
            if {abs($arrival - $target) < $choice_error} {
                set choice [list $parent $master $arrival]
                set choice_error [expr {abs($arrival - $target)}]
            }
        }
    }
    lassign $choice parent master arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    $buffer swapMaster [$db findMaster $master]
    puts [format "cts: %s clock through %s (%s) from %s, %.1f ps" [[$pin getInst] getName] $name $master \
        [[driver $parent] getName] $arrival]
    incr index
}
global_connect

# scan chains in the order of the built tree
estimate_parasitics -placement
source flow/scan_order.tcl

# trunk rule
# nets that reach no sink carry the tree from the north pin to the leaf drivers, at double spacing
# wider metal is written as taper on this kit, since its cuts would have to be as wide
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets with the rule, [llength $leaf_nets] leaf nets"

detailed_placement
check_placement -verbose

set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_cts -out_file $out/cts.rpt
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 >> $out/clock.rpt
    report_clock_skew -corner $corner -digits 1 >> $out/clock.rpt
}
report_worst_slack -max > $out/wns.rpt
report_tns >> $out/wns.rpt
report_worst_slack -min >> $out/wns.rpt
report_design_area
write_db $out/ptw.odb
write_def $out/ptw.def
