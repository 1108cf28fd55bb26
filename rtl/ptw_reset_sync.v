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

  // scan takes the reset straight from the pin: in test mode a low pin has already cleared held, so
  // the pin passes through, and the pin reaches no logic outside test mode
  assign rst_n_out = held | (test_mode & arst_n);

endmodule
