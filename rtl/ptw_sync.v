module ptw_sync (
  input clk,
  input d,
  output reg q
);

  reg meta;

  always @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
