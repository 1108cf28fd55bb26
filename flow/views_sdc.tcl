source flow/settings.tcl
set out $::env(STAGE_OUT)
set mode $::env(VIEW_MODE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
foreach name $macro_names {
    read_liberty $::env(VIEW_MACROS)/$name.lib
}
read_db $::env(STAGE_IN)

# the mode's constraints as the routed block reads them, port delays resolved against its extracted tree
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc $out/ptw_$mode.sdc
