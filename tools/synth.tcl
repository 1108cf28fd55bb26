lassign $argv out walkers
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count 8

# slow corner libraries, LVT first, SLVT logic, SRAM views last
set lvt {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib}
set slvt {AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz}
# RVT sequential cells only for the clock gate that the RTL instantiates
set rvt {SEQ_RVT_SS_nldm_220123.lib}
set libs [lmap name [concat $lvt $slvt $rvt] { string cat $lib_dir/asap7sc7p5t_ $name }]
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x34} {
    lappend libs $lib_dir/$macro.lib
}
read_liberty {*}$libs

# cells kept out
# flops without a scan twin (DFFHQx4 has Q, the scan flops only QN), falling-edge flops and latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQNx*_* DHLx*_* DLLx*_* SDF*_* ICG*_* *_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# WALKERS stays at the RTL's default unless a value is given
set parameters {}
if {$walkers ne "default"} { lappend parameters -parameter WALKERS=$walkers }
read_rtl -top ptw {*}$parameters {*}$sources

# registers as written, for the equivalence proof and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design ptw
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/stages
write_netlist $out/ptw.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
