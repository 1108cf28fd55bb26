source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and macros only, without the supply wires
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    }
}
save_image -resolution 0.1 $::env(IMAGE_PNG)
