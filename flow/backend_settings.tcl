# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# skew bound of the tree alone, half the specification's 80 ps so that routing and the SRAM branches fit under it
set clock_max_skew 40
set clock_max_slew 50
set clock_skew_limit 80

# timing repair
set hold_margin 15
set setup_margin 10

# routing
set layer_adjustment {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
set route_threads 8

# finishing
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set rc_rules $platform/rcx_patterns.rules
# the platform gives the mesh layers no resistance; values of the extraction rules
set mesh_layer_rc {M8 8.4e-3 M9 8.9e-3}

# SLVT share ceiling of the specification
set slvt_limit 0.35
