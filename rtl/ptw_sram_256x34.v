module ptw_sram_256x34 (
  input clk,
  input ce,
  input we,
  input [7:0] addr,
  input [33:0] wdata,
  output [33:0] rdata,
  input bist_active,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  output reg bist_fail
);

  wire macro_ce;
  wire macro_we;
  wire [7:0] macro_addr;
  wire [33:0] macro_wdata;
  reg check_pending;
  reg check_expect;

  // memory test multiplexer
  assign macro_ce = bist_active ? bist_ce : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {34{bist_data}} : wdata;

  fakeram7_256x34 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // read check, one cycle after the read
  always @(posedge clk) begin
    check_pending <= bist_active && bist_ce && !bist_we;
    check_expect <= bist_data;
    bist_fail <= check_pending && rdata != {34{check_expect}};
  end

endmodule
