set_units -time ps -capacitance fF

# one register clocked behind ten buffers: about 150 ps of skew at the slow corner
create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [all_clocks]
