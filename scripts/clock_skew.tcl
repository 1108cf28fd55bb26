source flow/settings.tcl
source flow/backend_settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners tag {SS TT FF} {
    foreach lib [concat [lmap lib $slow_libs { string map [list _SS_ _${tag}_] $lib }] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
if {[info exists ::env(SKEW_NETLIST)]} {
    read_verilog $::env(SKEW_NETLIST)
    link_design $top
} else {
    read_db $::env(SKEW_DB)
}
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
if {[info exists ::env(SKEW_SPEF)]} {
    read_spef $::env(SKEW_SPEF)
}

# spread of the clock arrival over every register and SRAM clock pin
proc spread {corner} {
    with_output_to_variable report { report_clock_latency -clock clk -corner $corner -digits 1 }
    set skew 0.0
    set latency 0.0
    foreach {match low high} [regexp -all -inline -line {^\s*([0-9.]+)\s+([0-9.]+) latency$} $report] {
        set skew [expr {max($skew, $high - $low)}]
        set latency [expr {max($latency, $high)}]
    }
    list $skew $latency
}

# judged with the derates of the constraints, as the timer sees it
set failures 0
foreach corner $corners {
    lassign [spread $corner] skew latency
    if {$latency == 0.0} {
        puts "FAIL  $corner: no clock arrival at any register"
        incr failures
        continue
    }
    set bound [expr {$corner eq "slow" ? min($clock_skew_limit, $clock_skew_goal) : $clock_skew_limit}]
    set verdict [expr {$skew <= $bound ? "ok  " : "FAIL"}]
    if {$skew > $bound} { incr failures }
    puts [format "%s  %-7s skew %6.1f ps (bound %s), insertion delay %6.1f ps" $verdict $corner $skew $bound $latency]
}

# the tree alone, for reference
unset_timing_derate
foreach corner $corners {
    lassign [spread $corner] skew latency
    puts [format "      %-7s skew %6.1f ps without derates, insertion delay %6.1f ps" $corner $skew $latency]
}

exit [expr {$failures > 0}]
