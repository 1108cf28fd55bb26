module ptw_generation (
  input clk,
  input reset,
  output reg [1:0] generation
);

  reg reset_last;

  // no reset, so reads from before a core reset stay recognizable; advances at each reset release
  always @(posedge clk) begin
    reset_last <= reset;
    if (reset_last && !reset) begin
      generation <= generation + 2'd1;
    end
  end

endmodule
