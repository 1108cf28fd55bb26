source flow/libs.tcl
set out $::env(STAGE_OUT)
read_db $::env(STAGE_IN)
read_sdc constraints/func.sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

estimate_parasitics -placement
buffer_ports -inputs -outputs

# an input that buffer_ports passes over still gets a buffer of its own at the pin, and no later
# repair may take a pin's buffer away (timing repair after the tree had removed the one on rst_n)
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk pclk} || $net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [$net getName] -buffer_name input_$name -net_name input_$name
        puts "repair: buffer added at input $name"
    }
    [$bterm getNet] setDoNotTouch 1
}

repair_design
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $out/ptw.odb
write_def $out/ptw.def
