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
foreach {layer resistance} $mesh_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}

# fill every row; decap cells stay out, since after routing they can break spacing to the wires
filler_placement $filler_cells
global_connect
check_placement -verbose

# final database before extraction, which drops the router's patches
write_db $out/ptw.odb
write_def $out/ptw.def
write_verilog -remove_cells $filler_cells $out/ptw.v

# timing on extracted wires, each corner
extract_parasitics -ext_model_file $rc_rules
write_spef $out/ptw.spef
read_spef $out/ptw.spef
report_worst_slack -max > $out/wns.rpt
report_tns >> $out/wns.rpt
report_worst_slack -min >> $out/wns.rpt
report_tns -min >> $out/wns.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/hold_$corner.rpt
    report_clock_skew -corner $corner -digits 1 >> $out/clock.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area
