module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  reg [255:0] memory [0:63];
  reg [8*32-1:0] stuck_name;
  reg stuck;

  // fault planting for the memory test
  initial begin
    stuck_name = 0;
    if ($value$plusargs("sram_stuck=%s", stuck_name))
      stuck = (stuck_name == "fakeram7_64x256");
    else
      stuck = 1'b0;
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in] | {{255{1'b0}}, stuck && addr_in == 6'd5};
    end
  end

endmodule
