source flow/settings.tcl
# two rows more than the frozen outline
set outline_rows 434
