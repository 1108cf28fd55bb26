module ptw_reset_sync (
  input clk,
  input arst_n,
  input test_mode,
  output rst_n_out
);

  reg meta;
  reg held;

  // asynchronous assert, synchronous release
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // scan takes the reset straight from the pin
  assign rst_n_out = test_mode ? arst_n : held;

endmodule
