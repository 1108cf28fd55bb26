# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so their delays carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# clk: miss in
set miss_in [get_ports {miss_valid miss_data[*]}]
set_input_delay {*}$core -min 0 $miss_in
set_input_delay {*}$core -max 590 $miss_in
set_output_delay {*}$core -min 0 [get_ports miss_ready]
set_output_delay {*}$core -max 590 [get_ports miss_ready]

# clk: reply out
set reply_out [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]
set_input_delay {*}$core -max 590 [get_ports rsp_ready]
set_output_delay {*}$core -min 0 $reply_out
set_output_delay {*}$core -max 590 $reply_out

# clk: snoop
set snoop_in [get_ports {snp_valid snp_data[*]}]
set snoop_out [get_ports {snp_ready snp_ack_valid snp_ack_id[*]}]
set_input_delay {*}$core -min 0 $snoop_in
set_input_delay {*}$core -max 640 $snoop_in
set_output_delay {*}$core -min 0 $snoop_out
set_output_delay {*}$core -max 640 $snoop_out

# clk: AXI read
set fabric_in [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
set fabric_out [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arcache[*] m_axi_arprot[*] m_axi_rready}]
set_input_delay {*}$core -min 0 $fabric_in
set_input_delay {*}$core -max 470 $fabric_in
set_output_delay {*}$core -min 0 $fabric_out
set_output_delay {*}$core -max 470 $fabric_out

# clk: scan chains 0 to 14
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_en test_mode}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max $test_budget $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max $test_budget $core_scan_out

# pclk: APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -min 0 $apb_in
set_input_delay {*}$apb -max 4000 $apb_in
set_output_delay {*}$apb -min 0 $apb_out
set_output_delay {*}$apb -max 4000 $apb_out

# pclk: scan chain 15
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -max $test_budget [get_ports {scan_in[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -max $test_budget [get_ports {scan_out[15]}]

# resets
# an asynchronous reset has no launching register, so its delay counts from the pin and not from the mean
# clock arrival, which would add the tree's insertion delay (275 ps at SS) to a bound that ignores clock latency
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# rst_n and presetn assert asynchronously and are released through the reset synchronizers, so their paths get a one-period bound and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock domain crossings
# the register handshake, its held data and the core reset status cross through two-flop synchronizers, so each crossing gets a one-period bound and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
