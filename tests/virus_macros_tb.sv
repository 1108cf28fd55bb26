`timescale 1ns/1ps

module virus_macros_tb;

  ptw_tb bench ();

  localparam int WALKERS = $bits(bench.dut.walker_busy);

  // chip enables at the nine macro pins
  wire [8:0] enables = {
    bench.dut.u_snoop.g_way[1].u_way.u_macro.ce_in,
    bench.dut.u_snoop.g_way[0].u_way.u_macro.ce_in,
    bench.dut.u_miss_buffer.g_bank[1].u_sram.u_macro.ce_in,
    bench.dut.u_miss_buffer.g_bank[0].u_sram.u_macro.ce_in,
    bench.dut.u_cache.u_tag.u_macro.ce_in,
    bench.dut.u_cache.g_data[3].u_data.u_macro.ce_in,
    bench.dut.u_cache.g_data[2].u_data.u_macro.ce_in,
    bench.dut.u_cache.g_data[1].u_data.u_macro.ce_in,
    bench.dut.u_cache.g_data[0].u_data.u_macro.ce_in
  };

  string names[9] = '{"access_data0", "access_data1", "access_data2", "access_data3", "access_tag",
                      "access_miss0", "access_miss1", "access_filter0", "access_filter1"};
  real bounds[9] = '{0.025, 0.025, 0.025, 0.025, 0.75, 0.50, 0.20, 0.99, 0.99};
  real walker_bound = 0.90;

  longint window_cycles = 0;
  longint walker_cycles = 0;
  longint accesses[9] = '{default: 0};
  bit was_in_window = 1'b0;

  task automatic judge(string name, longint count, longint total, real bound);
    real value;
    value = (total > 0) ? real'(count) / real'(total) : 0.0;
    $display("FIGURE virus_%s %0.3f", name, value);
    if (value < bound)
      bench.env.fail($sformatf("virus figure %s %0.3f below %0.3f", name, value, bound));
  endtask

  always @(posedge bench.clk) begin
    if (bench.in_window && bench.test_name == "virus") begin
      window_cycles++;
      walker_cycles += longint'($countones(bench.dut.walker_busy));
      for (int m = 0; m < 9; m++)
        if (enables[m] === 1'b1)
          accesses[m]++;
    end else if (was_in_window) begin
      judge("walkers_busy", walker_cycles, WALKERS * window_cycles, walker_bound);
      for (int m = 0; m < 9; m++)
        judge(names[m], accesses[m], window_cycles, bounds[m]);
      $display("VIRUS PROBE DONE");
    end
    was_in_window = bench.in_window && bench.test_name == "virus";
  end

endmodule
