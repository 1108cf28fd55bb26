source flow/settings.tcl

# signals on the mesh layers
set signal_layers M2-M9
