source flow/libs.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)
read_sdc constraints/func.sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max > $out/wns.rpt
report_tns >> $out/wns.rpt
report_worst_slack -min >> $out/wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/paths.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end > $out/endpoints.rpt
report_design_area > $out/area.rpt
write_db $out/ptw.odb
write_def $out/ptw.def
write_verilog $out/ptw.v
