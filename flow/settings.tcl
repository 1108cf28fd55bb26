set platform $::env(FLOW_HOME)/platforms/asap7
set top ptw

# libraries
set lib_dir $platform/lib/NLDM
set slow_libs [concat \
    [lmap name {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} { string cat $lib_dir/asap7sc7p5t_ $name }] \
    [lmap name {AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz} { string cat $lib_dir/asap7sc7p5t_ $name }] \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set macro_names {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x34}
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [lmap name $macro_names { string cat $platform/lef/$name.lef }]
# RVT is loaded only for the clock gate cell of the RTL
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQNx*_* DHLx*_* DLLx*_* ICG*_* *_ASAP7_75t_R}

# floorplan
set utilization 0.52
set aspect_ratio 2.5
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# die to core margin, a whole number of rows so that the die keeps its ratio
set core_margin 1.08
# the outline fixed at RTL freeze, 297.0 x 118.8 um: 432 rows and the margin; the netlist's area at the starting
# utilization is only reported, since a synthesis at 1.000 ns gave 434 rows (298.35 x 119.34 um)
set outline_rows 432
# macro origins snap to the M4 and M5 tracks
set macro_grid_x 0.432
set macro_grid_y 0.192
set macro_halo 3.0
# shared channel between a mirrored pair, room for the pin wires and about five hold buffers an input
set macro_channel 16.0
# between the tag SRAM and the data SRAMs, room for the wires that cross to the data macros and the lookup stage beside them
set tag_gap 10.0
# rows kept clear between the south pins and the macros for the port registers
set south_logic_height 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_order_file flow/pin_order
set pin_layer M5
set pin_size {0.024 0.3}
set pin_edge_clearance 2.0
set north_pin_pitch 0.96

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}
set m5_macro_strap {0.12 0.072 2.16 0.6}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.128 10.8 1.5}
set m8_strap {1.6 1.6 12.5 2.0}
set m9_strap {1.6 1.6 12.5 2.0}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains 16
set scan_pclk_chain 15
set scan_twin_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$}
# the reset synchronizers stay off the chains (their flops have an asynchronous reset and no scan twin anyway)
set scan_exclude {u_core_reset.* u_apb_reset.*}
set scan_sync_first {*u_*sync*stage1* *sync*meta*}
set scan_enable_group 32
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_trunk_buffer BUFx8_ASAP7_75t_L
# a leaf's flops are split again after placement where they spread wider than this (um)
set scan_enable_span 40

# placement
set place_density 0.62
set threads 8
