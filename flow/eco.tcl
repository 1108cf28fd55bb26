source flow/corners.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
foreach {layer resistance} $mesh_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# a wider hold margin can be asked for from the environment, to try a round on a layout that meets timing
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# timing on the extracted routes
extract_parasitics -ext_model_file $rc_rules
write_spef $out/routed.spef
read_spef $out/routed.spef
proc summary {file} {
    report_worst_slack -max > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
summary $out/before.rpt

# two rounds, since the rerouted nets of the first move the arrivals that the second balances
set delays 0
foreach round {1 2} {
    # cells and connections before the round
    set block [ord::get_db_block]
    set db [ord::get_db]
    proc cell_state {inst} {
        list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }
    proc net_pins {net} {
        lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    }
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [cell_state $inst]
    }
    set nets_before [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets_before [$net getName] [net_pins $net]
    }

    # clock balance on the extracted routes
    # registers whose clock comes early by the extracted wires get a delay buffer: ahead of their leaf driver when
    # its whole group is early, else on the early registers alone, in the size that brings them nearest the
    # window without making them the latest
    global_route -start_incremental
    proc input_pin {inst} {
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
        return [$inst findITerm A]
    }
    proc arrival_range {pins} {
        set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
        list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
    }
    set groups [dict create]
    foreach inst [$block getInsts] {
        set pin_name [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
        set clock [$inst findITerm $pin_name]
        if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        set net [$clock getNet]
        if {$net eq "NULL"} continue
        set timer_pin [get_pins "[$inst getName]/$pin_name"]
        if {[get_full_name [get_property $timer_pin clocks]] ne "clk"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict lappend groups [[$iterm getInst] getName] [list $clock $timer_pin] }
        }
    }
    set latest 0.0
    dict for {name sinks} $groups {
        lassign [arrival_range [lmap sink $sinks { lindex $sink 1 }]] low high
        set latest [expr {max($latest, $high)}]
    }
    set window_start [expr {$latest - $clock_balance_window}]
    puts [format "eco: latest register clock %.1f ps, registers before %.1f ps are delayed" $latest $window_start]

    dict for {name sinks} $groups {
        set early [lmap sink $sinks {
            if {[get_property [lindex $sink 1] arrival_max_rise] >= $window_start} continue
            set sink
        }]
        if {![llength $early]} continue
        set pins [lmap sink $early { lindex $sink 1 }]
        lassign [arrival_range $pins] low high
        set driver [$block findInst $name]
        set buffer_name clock_delay_$delays
        set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_delay_cells 0]] $buffer_name]
        set net [odb::dbNet_create $block ${buffer_name}_net]
        $net setSigType CLOCK
        # ahead of the driver only if it drives nothing but this group, or an earlier delay would be counted twice
        set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
        set loads [llength [lmap iterm [[[$driver findITerm $output] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]]
        if {[llength $early] == [llength $sinks] && $loads == [llength $sinks]} {
            set moved [list [input_pin $driver]]
            set location [$driver getLocation]
        } else {
            set moved [lmap sink $early { lindex $sink 0 }]
            set location [[[lindex $moved 0] getInst] getLocation]
        }
        set parent [[lindex $moved 0] getNet]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED

        # the least delay that reaches the window, else the most that stays no later than the latest
        set choice {}
        foreach cell $clock_delay_cells {
            $buffer swapMaster [$db findMaster $cell]
            lassign [arrival_range $pins] new_low new_high
            if {$new_high > $latest - $clock_balance_guard} continue
            set inside [expr {$new_low >= $window_start}]
            if {$choice eq ""} {
                set choice [list $cell $new_low $new_high $inside]
                continue
            }
            lassign $choice - best_low - best_inside
            if {($inside && (!$best_inside || $new_low < $best_low)) || (!$inside && !$best_inside && $new_low > $best_low)} {
                set choice [list $cell $new_low $new_high $inside]
            }
        }
        if {$choice eq ""} {
            foreach iterm $moved {
                $iterm disconnect
                $iterm connect $parent
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            continue
        }
        lassign $choice cell new_low new_high
        $buffer swapMaster [$db findMaster $cell]
        $buffer setDoNotTouch 1
        puts [format "eco: %d of %d registers under %s delayed by %s, %.1f-%.1f to %.1f-%.1f ps" [llength $early] \
            [llength $sinks] $name $cell $low $high $new_low $new_high]
        incr delays
    }
    puts "eco: round $round, $delays clock delay buffers in all"

    # repair round
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement

    # wires of every net whose pins changed or moved
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets touched"
    # an incremental route keeps no congestion markers of its own, so the detailed route's violations judge it
    global_route -end_incremental

    # detailed route of the touched nets
    if {[dict size $touched]} {
        detailed_route -output_drc $out/drc.rpt -verbose 1
        check_placement -verbose
        extract_parasitics -ext_model_file $rc_rules
        write_spef $out/eco.spef
        read_spef $out/eco.spef
    }
}
summary $out/after.rpt
report_design_area
write_db $out/ptw.odb
write_def $out/ptw.def
