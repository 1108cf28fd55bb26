module ptw_snoop_filter #(
  parameter WALKERS = 24
) (
  input clk,
  input reset,
  input bist_active,

  input snp_valid,
  output reg snp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input [47:0] snp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg snp_ack_valid,
  output reg [7:0] snp_ack_id,

  input [WALKERS-1:0] walker_exact_valid,
  input [38*WALKERS-1:0] walker_line,
  input [4*WALKERS-1:0] walker_consumed,
  input [64*WALKERS-1:0] walker_partial,

  output [7:0] read_set,
  input [1:0] read_valid,
  output [WALKERS-1:0] abort,
  output clear,
  output [7:0] clear_set,
  output clear_way,
  output [1:0] clear_cache_way,
  output cancel_valid,
  output [37:0] cancel_line,
  output [2:0] stage_valid,
  output [3*8-1:0] stage_set,
  output filter_free,
  input filter_write,
  input [7:0] filter_write_set,
  input filter_write_way,
  input [33:0] filter_write_data,

  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  output [1:0] bist_fail
);

  // S0 handshake; the stages have no reset, so snoops accepted before a core reset are still acked
  always @(posedge clk) begin
    if (reset) begin
      snp_ready <= 1'b0;
    end else begin
      snp_ready <= !bist_active;
    end
  end

  reg s1_valid;
  reg [37:0] s1_line;
  reg [7:0] s1_id;

  // the port's ready is this flip-flop gated by the core reset, which asserts before the flip-flop clears
  always @(posedge clk) begin
    s1_valid <= snp_valid && snp_ready && !reset;
    s1_line <= snp_data[39:2];
    s1_id <= snp_data[47:40];
  end

  // S1: filter read, compare with every walker's lines
  reg [WALKERS-1:0] walker_match;

  genvar w;
  generate
    for (w = 0; w < WALKERS; w = w + 1) begin : g_walker
      wire [63:0] partial = walker_partial[64*w +: 64];
      wire [3:0] consumed = walker_consumed[4*w +: 4];
      wire exact = walker_exact_valid[w] && walker_line[38*w +: 38] == s1_line;
      wire partial0 = consumed[0] && partial[15:0] == s1_line[15:0];
      wire partial1 = consumed[1] && partial[31:16] == s1_line[15:0];
      wire partial2 = consumed[2] && partial[47:32] == s1_line[15:0];
      wire partial3 = consumed[3] && partial[63:48] == s1_line[15:0];

      always @(*) begin
        walker_match[w] = exact || partial0 || partial1 || partial2 || partial3;
      end
    end
  endgenerate

  assign read_set = s1_line[7:0];
  assign filter_free = !s1_valid;

  wire [33:0] way_row [0:1];
  wire [1:0] way_fail;

  genvar f;
  generate
    for (f = 0; f < 2; f = f + 1) begin : g_way
      ptw_sram_256x34 u_way (
        .clk(clk),
        .ce(s1_valid || (filter_write && filter_write_way == f)),
        .we(!s1_valid && filter_write),
        .addr(s1_valid ? s1_line[7:0] : filter_write_set),
        .wdata(filter_write_data),
        .rdata(way_row[f]),
        .bist_active(bist_active),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_fail(way_fail[f])
      );
    end
  endgenerate

  assign bist_fail = way_fail;

  reg s2_valid;
  reg [37:0] s2_line;
  reg [7:0] s2_id;
  reg [1:0] s2_filter_valid;
  reg [WALKERS-1:0] s2_match;

  always @(posedge clk) begin
    s2_valid <= s1_valid;
    s2_line <= s1_line;
    s2_id <= s1_id;
    s2_filter_valid <= read_valid;
    s2_match <= walker_match;
  end

  // S2: filter tag compare
  wire hit0 = s2_filter_valid[0] && way_row[0][29:0] == s2_line[37:8];
  wire hit1 = s2_filter_valid[1] && way_row[1][29:0] == s2_line[37:8];

  reg s3_valid;
  reg [37:0] s3_line;
  reg [7:0] s3_id;
  reg s3_hit;
  reg s3_way;
  reg [1:0] s3_cache_way;
  reg [WALKERS-1:0] s3_match;

  always @(posedge clk) begin
    s3_valid <= s2_valid;
    s3_line <= s2_line;
    s3_id <= s2_id;
    s3_hit <= hit0 || hit1;
    s3_way <= hit1;
    s3_cache_way <= hit1 ? way_row[1][31:30] : way_row[0][31:30];
    s3_match <= s2_match;
  end

  // S3: invalidate, cancel installs, abort walks
  assign abort = s3_match & {WALKERS{s3_valid}};
  assign clear = s3_valid && s3_hit;
  assign clear_set = s3_line[7:0];
  assign clear_way = s3_way;
  assign clear_cache_way = s3_cache_way;
  assign cancel_valid = s3_valid;
  assign cancel_line = s3_line;

  assign stage_valid = {s3_valid, s2_valid, s1_valid};
  assign stage_set = {s3_line[7:0], s2_line[7:0], s1_line[7:0]};

  // S4: ack
  always @(posedge clk) begin
    snp_ack_valid <= s3_valid;
    snp_ack_id <= s3_id;
  end

endmodule
