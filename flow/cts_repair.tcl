source flow/corners.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup at the slow corner, then hold at the fast one
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $out/wns.rpt
report_tns >> $out/wns.rpt
report_worst_slack -min >> $out/wns.rpt
report_tns -min >> $out/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/hold_paths.rpt
report_design_area
write_db $out/ptw.odb
write_def $out/ptw.def
