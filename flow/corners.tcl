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

# setup repair that leaves the scan enable's nets and buffers alone
# they carry a constant in the functional setting that the repairs time, so setup repair took buffers out of
# them and downsized their drivers (a BUFx2 ended under ten test enable buffers, 0.39 ns of slew at SS in
# sign-off against 0.32); repair_design still mends their slew and load, as they are kept only for this call
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set objects {}
    set queue [list [[$block findBTerm scan_en] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend objects $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            lappend objects $inst
            foreach oterm [$inst getITerms] {
                if {[$oterm isOutputSignal] && [$oterm getNet] ne "NULL"} { lappend queue [$oterm getNet] }
            }
        }
    }
    return $objects
}
proc repair_setup {margin} {
    set kept {}
    foreach object [scan_enable_tree] {
        if {![$object isDoNotTouch]} {
            $object setDoNotTouch 1
            lappend kept $object
        }
    }
    puts "repair_setup: [llength $kept] scan enable nets and buffers kept"
    repair_timing -setup -setup_margin $margin
    foreach object $kept {
        $object setDoNotTouch 0
    }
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
