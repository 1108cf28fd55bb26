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

# cells and connections before the round
set block [ord::get_db_block]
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

# repair round
global_route -start_incremental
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
summary $out/after.rpt
report_design_area
write_db $out/ptw.odb
write_def $out/ptw.def
