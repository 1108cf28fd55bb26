module ptw_decode #(
  parameter WIDTH = 8
) (
  input enable,
  input [WIDTH-1:0] index,
  output [(1<<WIDTH)-1:0] select
);

  localparam LOW = WIDTH / 2;
  localparam HIGH = WIDTH - LOW;

  // two-level predecode
  wire [(1<<LOW)-1:0] low_select;
  wire [(1<<HIGH)-1:0] high_select;

  genvar i;
  generate
    for (i = 0; i < (1 << LOW); i = i + 1) begin : g_low
      localparam [LOW-1:0] VALUE = i;
      assign low_select[i] = index[LOW-1:0] == VALUE;
    end

    for (i = 0; i < (1 << HIGH); i = i + 1) begin : g_high
      localparam [HIGH-1:0] VALUE = i;
      assign high_select[i] = enable && index[WIDTH-1:LOW] == VALUE;
    end

    for (i = 0; i < (1 << WIDTH); i = i + 1) begin : g_select
      assign select[i] = high_select[i >> LOW] && low_select[i % (1 << LOW)];
    end
  endgenerate

endmodule
