module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] memory [0:255];
  reg [8*32-1:0] stuck_name;
  reg stuck;

  // fault planting for the memory test
  initial begin
    stuck_name = 0;
    if ($value$plusargs("sram_stuck=%s", stuck_name))
      stuck = (stuck_name == "fakeram_256x64");
    else
      stuck = 1'b0;
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in] | {{63{1'b0}}, stuck && addr_in == 8'd5};
    end
  end

endmodule
