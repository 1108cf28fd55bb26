source flow/libs.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)
read_sdc constraints/func.sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# first placement places the flops for the chains
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl
global_connect

# the stitched netlist placed again from where it stands
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
check_setup -verbose > $out/check_setup.rpt
write_db $out/ptw.odb
write_def $out/ptw.def
write_verilog $out/ptw.v

# a copy without the scan outputs, which the RTL ties low, for the equivalence proof
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $out/ptw_functional.v
