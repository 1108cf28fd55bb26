source flow/libs.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)
read_sdc constraints/func.sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $out/ptw.odb
write_def $out/ptw.def
