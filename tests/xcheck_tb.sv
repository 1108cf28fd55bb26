`timescale 1ns/1ps

module xcheck_tb;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  always #0.588 clk = ~clk;

  initial begin
    #2.5;
    forever #5.0 pclk = ~pclk;
  end

  // ports
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  logic miss_valid = 1'b0;
  wire miss_ready;
  logic [63:0] miss_data = 64'd0;
  wire rsp_valid;
  logic rsp_ready = 1'b1;
  wire [95:0] rsp_data;
  logic snp_valid = 1'b0;
  wire snp_ready;
  logic [47:0] snp_data = 48'd0;
  wire snp_ack_valid;
  wire [7:0] snp_ack_id;
  wire m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  wire [43:0] m_axi_araddr;
  wire [7:0] m_axi_arid;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire [3:0] m_axi_arcache;
  wire [2:0] m_axi_arprot;
  logic m_axi_rvalid = 1'b0;
  wire m_axi_rready;
  logic [511:0] m_axi_rdata = 512'd0;
  logic [7:0] m_axi_rid = 8'd0;
  logic [1:0] m_axi_rresp = 2'd0;
  logic m_axi_rlast = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  ptw dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_data(snp_data),
    .snp_ack_valid(snp_ack_valid),
    .snp_ack_id(snp_ack_id),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  wire [5:0] core_controls = {miss_ready, rsp_valid, snp_ready, snp_ack_valid, m_axi_arvalid, m_axi_rready};
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};

  // checks start after eight core and three APB edges in reset, since the snoop stages have no reset
  // and empty only through snp_ready, which is low from the first edge
  int core_edges_in_reset = 0;
  int apb_edges_in_reset = 0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  bit power_on = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) core_edges_in_reset <= core_edges_in_reset + 1;
    else core_edges_in_reset <= 0;
    if (core_edges_in_reset == 8) core_armed <= 1'b1;
  end

  always @(posedge pclk) begin
    if (!presetn) apb_edges_in_reset <= apb_edges_in_reset + 1;
    else apb_edges_in_reset <= 0;
    if (apb_edges_in_reset == 3) apb_armed <= 1'b1;
  end

  wire core_settled = core_armed && !rst_n && core_edges_in_reset >= 8;
  wire apb_settled = apb_armed && !presetn && apb_edges_in_reset >= 3;

  // no control output unknown; the run stops after a few reports
  int failures = 0;

  function automatic void failed();
    failures++;
    if (failures >= 12) begin
      $display("XCHECK stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  initial $timeformat(-9, 3, " ns", 12);

  assert property (@(posedge clk) core_armed |-> !$isunknown(core_controls))
    else begin
      $error("XCHECK core control unknown at %t: miss_ready=%b rsp_valid=%b snp_ready=%b snp_ack_valid=%b m_axi_arvalid=%b m_axi_rready=%b",
             $realtime, miss_ready, rsp_valid, snp_ready, snp_ack_valid, m_axi_arvalid, m_axi_rready);
      failed();
    end
  assert property (@(negedge clk) core_armed |-> !$isunknown(core_controls))
    else begin
      $error("XCHECK core control unknown at %t: miss_ready=%b rsp_valid=%b snp_ready=%b snp_ack_valid=%b m_axi_arvalid=%b m_axi_rready=%b",
             $realtime, miss_ready, rsp_valid, snp_ready, snp_ack_valid, m_axi_arvalid, m_axi_rready);
      failed();
    end
  assert property (@(posedge pclk) apb_armed |-> !$isunknown(apb_controls))
    else begin
      $error("XCHECK apb control unknown at %t: apb_pready=%b apb_pslverr=%b", $realtime, apb_pready, apb_pslverr);
      failed();
    end
  assert property (@(negedge pclk) apb_armed |-> !$isunknown(apb_controls))
    else begin
      $error("XCHECK apb control unknown at %t: apb_pready=%b apb_pslverr=%b", $realtime, apb_pready, apb_pslverr);
      failed();
    end

  // readies low in reset, and nothing valid in the power-on reset
  assert property (@(posedge clk) core_settled |-> {miss_ready, snp_ready, m_axi_rready} === 3'b000)
    else begin
      $error("XCHECK ready high in core reset at %t: miss_ready=%b snp_ready=%b m_axi_rready=%b", $realtime, miss_ready, snp_ready, m_axi_rready);
      failed();
    end
  assert property (@(posedge clk) core_settled && power_on |-> core_controls === 6'd0)
    else begin
      $error("XCHECK core control not low in power-on reset at %t: miss_ready=%b rsp_valid=%b snp_ready=%b snp_ack_valid=%b m_axi_arvalid=%b m_axi_rready=%b",
             $realtime, miss_ready, rsp_valid, snp_ready, snp_ack_valid, m_axi_arvalid, m_axi_rready);
      failed();
    end
  assert property (@(posedge pclk) apb_settled |-> apb_controls === 2'b00)
    else begin
      $error("XCHECK apb control not low in reset at %t: apb_pready=%b apb_pslverr=%b", $realtime, apb_pready, apb_pslverr);
      failed();
    end

  // fabric: accepts a presented address a cycle later, answers each read after a few cycles
  logic [43:0] read_address [$];
  logic [7:0] read_id [$];
  int reads = 0;
  int beats = 0;

  always @(posedge clk) begin
    m_axi_arready <= m_axi_arvalid === 1'b1 && !m_axi_arready;
    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      read_address.push_back(m_axi_araddr);
      read_id.push_back(m_axi_arid);
      reads <= reads + 1;
    end
  end

  // every entry of a line is valid and readable, and points at the next table page
  function automatic logic [511:0] table_line(logic [43:0] address);
    logic [511:0] line;
    for (int k = 0; k < 8; k++) begin
      line[64*k +: 64] = {20'd0, 32'h00020 + 32'(address[13:12]) + 32'd1, 7'd0, 5'b00011};
    end
    return line;
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (read_address.size() > 0) begin
        repeat (4) @(posedge clk);
        m_axi_rdata <= table_line(read_address[0]);
        m_axi_rid <= read_id[0];
        m_axi_rresp <= 2'd0;
        m_axi_rlast <= 1'b1;
        m_axi_rvalid <= 1'b1;
        do @(posedge clk); while (m_axi_rready !== 1'b1);
        m_axi_rvalid <= 1'b0;
        void'(read_address.pop_front());
        void'(read_id.pop_front());
        beats++;
      end
    end
  end

  // replies and acks
  int replies = 0;
  int acks = 0;

  always @(posedge clk) begin
    if (rsp_valid === 1'b1 && rsp_ready) replies <= replies + 1;
    if (snp_ack_valid === 1'b1) acks <= acks + 1;
  end

  // APB master
  int apb_accesses = 0;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_accesses++;
  endtask

  task automatic miss(bit [35:0] vpn, bit [19:0] tag);
    @(posedge clk);
    miss_valid <= 1'b1;
    miss_data <= {tag, 4'b0001, 4'd0, vpn};
    do @(posedge clk); while (miss_ready !== 1'b1);
    miss_valid <= 1'b0;
  endtask

  task automatic snoop(bit [43:0] address, bit [7:0] id);
    @(posedge clk);
    snp_valid <= 1'b1;
    snp_data <= {id, address[43:4]};
    do @(posedge clk); while (snp_ready !== 1'b1);
    snp_valid <= 1'b0;
  endtask

  task automatic wait_for(ref int count, input int target, input string what);
    int cycles = 0;
    while (count < target && cycles < 4000) begin
      @(posedge clk);
      cycles++;
    end
    if (count < target) $error("XCHECK no %s after %0d cycles", what, cycles);
  endtask

  // sequence
  initial begin
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    power_on = 1'b0;

    apb_access(1'b1, 12'h100, 32'h00010);
    apb_access(1'b1, 12'h000, 32'h00000031);
    apb_access(1'b0, 12'h004, 32'd0);
    apb_access(1'b0, 12'h010, 32'd0);

    miss(36'h0_0804_0201, 20'h00abc);
    wait_for(replies, 1, "reply");

    snoop(44'h000_0002_0040, 8'h5a);
    wait_for(acks, 1, "snoop ack");

    // core reset alone with a miss in flight, then one access of each kind
    miss(36'h0_0C06_0301, 20'h00abd);
    repeat (3) @(posedge clk);
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    apb_access(1'b0, 12'h000, 32'd0);
    miss(36'h0_0804_0202, 20'h00abe);
    snoop(44'h000_0002_0080, 8'h5b);
    wait_for(replies, 2, "reply after the core reset");
    wait_for(acks, 2, "snoop ack after the core reset");

    repeat (20) @(posedge clk);
    $display("XCHECK reads %0d beats %0d replies %0d acks %0d apb %0d", reads, beats, replies, acks, apb_accesses);
    $display("XCHECK DONE");
    $finish;
  end

  // watchdog
  initial begin
    #50000;
    $error("XCHECK watchdog");
    $finish;
  end

endmodule
