set_units -time ps -capacitance fF
source constraints/grade.sdc

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# the reset synchronizers are bypassed so the tester owns both resets
set_case_analysis 1 [get_ports test_mode]

set test_budget 4000

source constraints/interfaces.sdc
