source flow/corners.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# the reset bypass on (test_mode at 1, as in shift mode): test_mode feeds only that bypass, whose OR keeps every
# functional path of the synchronized reset and adds the shift mode's paths from rst_n, which the functional
# setting hides (rst_n to snp_ready missed by 93 ps at SS in shift mode where the flow timed func alone)
set_case_analysis 1 [get_ports test_mode]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup at the slow corner, then hold at the fast one
repair_design -slew_margin $slew_margin
repair_setup $setup_margin

# port inputs
# an input's minimum delay counts from a reference register with the early derate on its clock and the late
# one on the capture clock, so its capture registers miss hold by up to 40 ps at SS; one delay cell after the
# port's buffer covers every register that the port feeds, where the repair would chain small cells at each
unset_dont_use $port_hold_cell
set port_delays 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set data [[[lindex $loads 0] getInst] findITerm Y]
    set hold inf
    set setup inf
    foreach iterm [[$data getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
    if {$hold >= -$port_hold_miss || $setup < $port_hold_setup} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $port_hold_cell -net [[$data getNet] getName] -buffer_name hold_port_$name -net_name hold_port_${name}_net
    incr port_delays
}
set_dont_use $port_hold_cell
puts "cts_repair: $port_delays input ports get a delay cell"
repair_hold $hold_margin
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
