module ptw_sram_64x256 (
  input clk,
  input ce,
  input we,
  input [5:0] addr,
  input [255:0] wdata,
  output [255:0] rdata,
  input bist_active,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  output reg bist_fail
);

  wire bist_in_range = bist_addr[7:6] == 2'd0;
  wire macro_ce;
  wire macro_we;
  wire [5:0] macro_addr;
  wire [255:0] macro_wdata;
  reg check_pending;
  reg check_expect;

  // memory test multiplexer
  assign macro_ce = bist_active ? bist_ce && bist_in_range : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr[5:0] : addr;
  assign macro_wdata = bist_active ? {256{bist_data}} : wdata;

  fakeram7_64x256 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // read check, one cycle after the read
  always @(posedge clk) begin
    check_pending <= bist_active && bist_ce && !bist_we && bist_in_range;
    check_expect <= bist_data;
    bist_fail <= check_pending && rdata != {256{check_expect}};
  end

endmodule
