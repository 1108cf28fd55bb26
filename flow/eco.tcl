source flow/corners.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
# the reset bypass on (test_mode at 1, as in shift mode): test_mode feeds only that bypass, whose OR keeps every
# functional path of the synchronized reset and adds the shift mode's paths from rst_n, which the functional
# setting hides (rst_n to snp_ready missed by 93 ps at SS in shift mode where the flow timed func alone)
set_case_analysis 1 [get_ports test_mode]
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
# SRAM inputs keep more hold margin, since sign-off read their hold below the flow's on extracted wires
# (+2.3 against +6.0 ps at FF on the data SRAMs' write data in trial r2), where registers agreed within 2 ps
set sram_clock_pins [lmap inst [get_cells -filter "ref_name =~ fakeram*" *] { get_pins [get_full_name $inst]/clk }]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_extra}] $sram_clock_pins
# registers and clock gates that capture an input port keep more as well, the first register of each scan chain
# among them (scan_in[6] read +1.7 ps at FF in sign-off where the flow read +6.1)
set port_inputs [get_ports -filter "direction == input" {miss_* rsp_* snp_* m_axi_* apb_* scan_in*}]
set port_clock_pins {}
foreach end [get_fanout -from $port_inputs -endpoints_only -flat] {
    set inst [get_full_name [get_cells -of_objects $end]]
    set clock_pin [get_pins -quiet $inst/CLK]
    if {[llength $clock_pin]} { lappend port_clock_pins $clock_pin }
}
set port_clock_pins [lsort -unique $port_clock_pins]
puts "eco: [llength $port_clock_pins] clock pins capture an input port"
set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_hold_extra}] $port_clock_pins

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

# two rounds, since the rerouted nets of the first move the slack that the second repairs; the balanced groups of
# the second came out up to 6 ps off once routed, which a third round mends
source flow/clock_balance.tcl
set delays 0
foreach round {1 2 3} {
    # a third round only where the second's routes left hold or setup failing
    if {$round == 3 && [sta::worst_slack -min] >= 0 && [sta::worst_slack -max] >= 0} break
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
    # the tree stage balances on the placement, so the first round trims what the routes moved; the second takes
    # only groups that fell far behind, since a second balance with the first's window took the first round's
    # groups, which came out late once routed, as the new latest register and delayed 521 more groups
    global_route -start_incremental
    if {$round < 3} {
        set window [expr {$round == 1 ? $clock_balance_window : $clock_balance_window_outliers}]
        incr delays [balance_clock clock_delay_${round} 0 $window]
    }
    puts "eco: round $round, $delays clock delay buffers in all"

    # no scan enable buffer below the leaves' size: the router's timer reads the slew under a weak buffer at about
    # half of sign-off's, and a BUFx2 that repair left under eight enable buffers read 0.323 ns at SS in sign-off,
    # against 0.32
    if {$round == 1} {
        set enable_master [$db findMaster $scan_enable_buffer]
        set resized 0
        foreach object [scan_enable_tree] {
            if {![string match *dbInst* $object] || [$object isDoNotTouch]} continue
            if {![regexp {^BUFx(2|3)_} [[$object getMaster] getName]]} continue
            $object swapMaster $enable_master
            incr resized
        }
        puts "eco: $resized scan enable buffers resized to $scan_enable_buffer"
    }

    # power recovery from the spare setup slack before the repair round, in the first round alone, with the scan
    # enable's tree kept as in setup repair
    if {$round == 1} {
        set kept {}
        foreach object [scan_enable_tree] {
            if {![$object isDoNotTouch]} {
                $object setDoNotTouch 1
                lappend kept $object
            }
        }
        repair_timing -recover_power 100 -setup_margin $setup_margin
        foreach object $kept {
            $object setDoNotTouch 0
        }
    }

    # repair round
    repair_design -slew_margin $slew_margin
    repair_setup $setup_margin
    repair_hold $eco_hold_margin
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
