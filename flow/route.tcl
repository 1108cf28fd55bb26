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

# global route; any gcell edge over capacity stops the stage
file delete $out/congestion.rpt $out/congestion_after_repair.rpt
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 100 -verbose
if {[overflow $out/congestion.rpt] > 0} {
    error "global route: [overflow $out/congestion.rpt] gcell edges over capacity, see $out/congestion.rpt"
}
puts "route: [overflow $out/congestion.rpt] gcell edges over capacity"
report_wire_length -summary -global_route > $out/wire_length.rpt

# repair on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $slew_margin
repair_setup $setup_margin
repair_hold $hold_margin
detailed_placement

# the repaired placement routed again from scratch, which clears what an incremental pass leaves over
global_route -congestion_report_file $out/congestion_after_repair.rpt -congestion_iterations 100
if {[overflow $out/congestion_after_repair.rpt] > 0} {
    error "global route after repair: [overflow $out/congestion_after_repair.rpt] gcell edges over capacity"
}
puts "route: [overflow $out/congestion_after_repair.rpt] gcell edges over capacity after repair"
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $out/global_route.rpt
report_tns >> $out/global_route.rpt
report_worst_slack -min >> $out/global_route.rpt
write_db $out/global_route.odb

# antennas
set antennas [check_antennas -report_file $out/antenna_global.rpt]
if {$antennas > 0} {
    repair_antennas -ratio_margin 10
}

detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

estimate_parasitics -placement
report_worst_slack -max > $out/wns.rpt
report_tns >> $out/wns.rpt
report_worst_slack -min >> $out/wns.rpt
report_wire_length -summary -detailed_route >> $out/wire_length.rpt
report_design_area
write_db $out/ptw.odb
write_def $out/ptw.def
