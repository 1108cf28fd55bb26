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

# register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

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

# SRAM clock pins back on the register tree
# each SRAM gets a sibling of the nearest leaf driver, on the same parent net, so its pin sits at the registers' depth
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
    set parent [[$best findITerm A] getNet]
    set name clock_sram_$index
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # beside the pin, out in the channel that the pins face
    set macro_box [[$pin getInst] getBBox]
    set side [expr {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    $buffer setLocation [expr {int($px + $side * 2.0 * $dbu)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clock from %s (%.1f um away) through %s" [[$pin getInst] getName] [$best getName] \
        [expr {$best_distance / $dbu}] $name]
    incr index
}
global_connect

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
