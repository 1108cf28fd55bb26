# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# skew bound of the tree alone; a tighter bound was tried and only lengthened the insertion delay (361 against 304 ps at the slow corner) for the same skew
set clock_max_skew 40
set clock_max_slew 50
set clock_skew_limit 80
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
set clock_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# timing repair
set hold_margin 8
set setup_margin 10
# slew kept 10% inside the limits after the tree: sign-off read the test enable of the clock gate copies
# at 326.5 ps against 320 where the flow's own estimate passed it
set slew_margin 10
# on extracted wires the estimate's allowance is no longer needed; what is left covers flat timing at the chip
set eco_hold_margin 5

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
