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
