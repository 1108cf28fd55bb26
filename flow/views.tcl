source flow/settings.tcl
set out $::env(STAGE_OUT)
set corner $::env(VIEW_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# one corner a session, or every view would take the slow corner's clock to output
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${tag}_] $lib]
}
foreach name $macro_names {
    read_liberty $::env(VIEW_MACROS)/$name.lib
}
read_db $::env(STAGE_IN)

read_spef $::env(VIEW_SPEF)

# timing model from an SDC without the driving cell, which the model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set name [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -library_name ptw_$name -cell_name $top $out/ptw_$name.lib

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $out/ptw.lef
}
