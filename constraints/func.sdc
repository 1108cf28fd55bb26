set_units -time ps -capacitance fF
source constraints/grade.sdc

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use in functional mode
set_case_analysis 0 [get_ports test_mode]

# scan ports carry nothing in functional mode, so half the core period keeps them timed without binding
set test_budget [expr {$core_period / 2}]

source constraints/interfaces.sdc
