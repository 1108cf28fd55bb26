`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam EXTRA = 64;

  // shift clocks, both at 10 ns and in phase
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #5.0 clk = ~clk;
  always #5.0 pclk = ~pclk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  ptw dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .miss_valid(1'b0),
    .miss_ready(),
    .miss_data(64'd0),
    .rsp_valid(),
    .rsp_ready(1'b0),
    .rsp_data(),
    .snp_valid(1'b0),
    .snp_ready(),
    .snp_data(48'd0),
    .snp_ack_valid(),
    .snp_ack_id(),
    .m_axi_arvalid(),
    .m_axi_arready(1'b0),
    .m_axi_araddr(),
    .m_axi_arid(),
    .m_axi_arlen(),
    .m_axi_arsize(),
    .m_axi_arburst(),
    .m_axi_arcache(),
    .m_axi_arprot(),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(),
    .m_axi_rdata(512'd0),
    .m_axi_rid(8'd0),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  // chain table: length * 2 + inversion, one word a chain
  logic [31:0] table_words [0:CHAINS-1];
  int length [CHAINS];
  bit inversion [CHAINS];
  int longest = 0;

  // stream of scan_in values, all zeros for the flush and then pseudo-random
  int flush;
  int cycles;
  logic [CHAINS-1:0] stream [];
  int mismatches [CHAINS];
  bit learned [CHAINS];

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("SCAN no +chains= table");
      $finish;
    end
    $readmemh(path, table_words);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(table_words[c]) || table_words[c] < 2) begin
        $error("SCAN chain table unreadable at chain %0d", c);
        $finish;
      end
      length[c] = table_words[c] >> 1;
      inversion[c] = table_words[c][0];
      if (length[c] > longest) longest = length[c];
    end

    flush = longest + EXTRA;
    cycles = flush + longest + EXTRA;
    stream = new[cycles + 1];
    for (int n = 1; n <= cycles; n++) begin
      stream[n] = n <= flush ? '0 : CHAINS'($urandom);
    end

    // scan_in changes at the falling edge; value n is taken at rising edge n
    for (int n = 1; n <= cycles; n++) begin
      @(negedge clk);
      if (n > 1) check(n - 1);
      scan_in = stream[n];
    end
    @(negedge clk);
    check(cycles);

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && learned[c])
        $display("SCAN chain %0d shifted: length %0d, inversion %0d, %0d pattern bits", c, length[c], inversion[c], cycles - flush);
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

  // after rising edge n the chain's output shows the value taken at edge n - length + 1
  task automatic check(int n);
    for (int c = 0; c < CHAINS; c++) begin
      int source = n - length[c] + 1;
      logic expected;
      if (source < 1) continue;
      if (source == flush) begin
        if (scan_out[c] !== inversion[c]) begin
          $error("SCAN POLARITY chain %0d: flushed zeros come out as %b, the chain table gives inversion %0d", c, scan_out[c], inversion[c]);
          mismatches[c]++;
        end
        learned[c] = 1'b1;
      end
      expected = stream[source][c] ^ inversion[c];
      if (scan_out[c] !== expected) begin
        if (mismatches[c] < 5)
          $error("SCAN MISMATCH chain %0d cycle %0d: out %b, expected %b", c, n, scan_out[c], expected);
        mismatches[c]++;
      end
    end
  endtask

  // watchdog
  initial begin
    #40_000_000;
    $error("SCAN watchdog");
    $finish;
  end

endmodule
