module ptw_first_one #(
  parameter N = 32
) (
  input [N-1:0] request,
  output [N-1:0] first,
  output found
);

  reg [N-1:0] spread;
  integer step;

  // prefix or in log steps, lowest index wins
  always @(*) begin
    spread = request;
    for (step = 1; step < N; step = step * 2) begin
      spread = spread | (spread << step);
    end
  end

  assign first = request & ~(spread << 1);
  assign found = spread[N-1];

endmodule
