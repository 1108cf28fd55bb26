source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# setup is repaired at the slow corner and hold at the fast one; the SRAMs have a typical view alone
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}

# gcell edges over capacity in a congestion report; the router writes none when there are none
proc overflow {report} {
    set count 0
    if {[file exists $report]} {
        set stream [open $report]
        set count [regexp -all -line {^violation type} [read $stream]]
        close $stream
    }
    return $count
}

# hold repair with the delay cells, which are barred again afterwards; the repair call itself is a tool hook
source $::env(HOLD_REPAIR_HOOK)
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    if {[llength $::hold_barred]} { set_dont_use $::hold_barred }
    repair_hold_to_margin $margin
    if {[llength $::hold_barred]} { unset_dont_use $::hold_barred }
    set_dont_use $::hold_cells
    set_dont_use $::dont_use
}
