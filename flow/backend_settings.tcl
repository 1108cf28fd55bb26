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

# timing repair
set hold_margin 8
set setup_margin 10
# on extracted wires the estimate's allowance is no longer needed; what is left covers flat timing at the chip
set eco_hold_margin 5

# routing
set layer_adjustment {M2 0.1 M3 0.1 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
# gcells cut by a data SRAM's edge keep only their M6 tracks, and the wires that cross the west data SRAM
# to its channel-side pins leave one or two such edges one track over their adjusted capacity, with free
# tracks beside them; up to two are carried on to detailed routing, which must then close with no violation
set overflow_accepted 2

# finishing
set filler_cells [concat {*}[lmap flavour {L SL R} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
set rc_rules $platform/rcx_patterns.rules
# the platform gives the mesh layers no resistance; values of the extraction rules
set mesh_layer_rc {M8 8.4e-3 M9 8.9e-3}
