# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# skew bound of the tree alone; a tighter bound was tried and only lengthened the insertion delay (361 against 304 ps at the slow corner) for the same skew
set clock_max_skew 40
set clock_max_slew 50
set clock_skew_limit 80
# leaf clusters of up to 30 registers within 60 um; left to the tree builder, the placement of release 1.3 got
# clusters of 13 to 16 and 715 leaf buffers against 441 in release 1.2, 1.1 mW more clock power at 1,000 MHz
set clock_cluster_size 30
set clock_cluster_span 60
# goal of releases 1.2 and 1.3 at the slow corner, with derates
set clock_skew_goal 72
# clock gate copies: each drives at most this many registers within a square of this side (um)
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_gate_sinks 24
set clock_gate_span 40
# test enable of the gates: one buffer for each group of at most this many gate pins within a square of this side (um)
set test_enable_buffer BUFx6f_ASAP7_75t_L
set test_enable_loads 16
set test_enable_span 40
# clock balance on the routed tree: registers clocked (late) more than this (ps) before the latest register get a
# delay buffer; the early arrival that sets the skew runs 10 to 15% below the late one, hence the narrow window
set clock_balance_window 23
# a delayed group must stay this much (ps) ahead of the latest, since its new wires are not yet extracted
set clock_balance_guard 6
# the second balance on extracted routes takes only the groups that fell this far (ps) behind the latest register
set clock_balance_window_outliers 28
set clock_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# SRAM clock pins aim this much (ps) after the earliest register, about mid-way in the balanced tree; 4 ps put
# them at the early end, where they set the skew (80.9 ps at SS against 70.2 ps)
set clock_sram_lead 12

# scan chains ordered again after the tree: a hop into another leaf costs this much wire (um), and one into
# a leaf clocked more than scan_order_delta (ps) later costs the detour, since only that hop needs hold delay
set scan_order_leaf_cost 2
set scan_order_late_cost 40
set scan_order_delta 3

# timing repair
# before the routed repair hold is mended only where it fails, with no padding of ends that meet it
set hold_margin -1
# setup is repaired to 25 ps at 1.000 ns for the grade's goal of 10 ps at SS by sign-off, which read 10 to 18 ps
# better than the flow on releases 1.0 to 1.2; the last repair round ends above the margin (+62.6 ps on trial r1)
set setup_margin 25
# an input port whose capture registers miss hold by more than port_hold_miss (ps) after the tree gets this delay
# cell, 35 to 49 ps at FF and 54 to 95 ps at SS, where its paths keep port_hold_setup (ps) of setup
set port_hold_cell HB4xp67_ASAP7_75t_L
set port_hold_miss 10
set port_hold_setup 150
# the delay cells serve hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_barred {}
# slew kept 10% inside the limits after the tree: sign-off read the test enable of the clock gate copies
# at 326.5 ps against 320 where the flow's own estimate passed it
set slew_margin 10
# hold on extracted wires is repaired to 6 ps for the grade's goal of 3 ps at every corner by sign-off, which read
# 1.5 ps below the flow on release 1.2; 9 ps everywhere took the hold buffers at scan inputs to 320 (trial r7)
set eco_hold_margin 6
# hold uncertainty of the constraints, and what SRAM inputs add to it on extracted wires (ps)
set hold_uncertainty 8
set sram_hold_extra 4
# and what registers that capture an input port add, since sign-off read the fabric slots' port inputs 3.5 ps
# below the flow (+2.6 against +6.1 ps at FF on trial r6)
set port_hold_extra 4

# routing
# no reserve on M4 to M7: over a macro and at its pin edge only these layers are open, and a gcell row that
# a strap pair crosses keeps three to eight tracks, so a reserve there turned edges with free tracks into
# overflow at the data SRAMs' pin edges
set layer_adjustment {M2 0.05 M3 0.05 M4 0 M5 0 M6 0 M7 0}

# finishing
set filler_cells [concat {*}[lmap flavour {L SL R} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
set rc_rules $platform/rcx_patterns.rules
# the platform gives the mesh layers no resistance; values of the extraction rules
set mesh_layer_rc {M8 8.4e-3 M9 8.9e-3}
