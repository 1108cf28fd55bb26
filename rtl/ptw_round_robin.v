module ptw_round_robin #(
  parameter N = 32
) (
  input clk,
  input reset,
  input [N-1:0] request,
  input advance,
  output [N-1:0] grant,
  output found
);

  reg [N-1:0] above_last;
  reg [N-1:0] spread;
  wire [N-1:0] masked_first;
  wire masked_found;
  wire [N-1:0] any_first;
  integer step;

  // requests above the last grant first, then from the bottom
  ptw_first_one #(.N(N)) u_masked (
    .request(request & above_last),
    .first(masked_first),
    .found(masked_found)
  );

  ptw_first_one #(.N(N)) u_any (
    .request(request),
    .first(any_first),
    .found(found)
  );

  assign grant = masked_found ? masked_first : any_first;

  always @(*) begin
    spread = grant;
    for (step = 1; step < N; step = step * 2) begin
      spread = spread | (spread << step);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      above_last <= {N{1'b0}};
    end else if (advance && found) begin
      above_last <= spread << 1;
    end
  end

endmodule
