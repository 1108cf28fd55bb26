`timescale 1ns/1ps

module ptw_tb;

  import ptw_tb_pkg::*;
  import ptw_ref_model_pkg::*;

  // clocks and resets
  real period_ns = 1.176;
  real pclk_period_ns = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(pclk_period_ns / 4.0);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  logic miss_valid = 1'b0;
  wire miss_ready;
  logic [63:0] miss_data = 64'd0;
  wire rsp_valid;
  logic rsp_ready = 1'b0;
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
  logic m_axi_rlast = 1'b0;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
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

  ptw_ref_model model;
  string test_name = "basic";
  int errors = 0;
  int walkers = 32;
  bit ctrl_enable_at_reset;

  // sample count: every posedge sampler sees the number of earlier edges
  longint cycle = 0;

  // traffic settings
  int miss_idle_pct = 0;
  bit miss_hold = 1'b0;
  int rsp_ready_pct = 100;
  bit rsp_hold = 1'b0;
  int snoop_idle_pct = 0;
  int arready_pct = 100;
  int latency_min = 6;
  int latency_max = 24;
  bit fabric_in_order = 1'b0;

  // reset state seen by the checkers
  bit checks_on = 1'b0;
  bit core_in_reset = 1'b1;
  longint reset_assert_cycle = -1;
  longint reset_release_cycle = -1;
  bit [3:0] expected_arcache = 4'b0011;
  bit [2:0] expected_arprot = 3'b000;

  // counters
  longint misses_pushed = 0;
  longint misses_accepted = 0;
  longint replies = 0;
  longint snoops_accepted = 0;
  longint snoops_acked = 0;
  longint reads_issued = 0;
  longint beats_returned = 0;
  longint last_reply_cycle = 0;
  longint last_miss_accept_cycle = 0;
  longint last_snoop_handshake_cycle = 0;
  bit in_window = 1'b0;
  longint window_misses = 0;
  longint window_replies = 0;
  longint window_lines = 0;
  longint window_beats = 0;
  longint window_snoops = 0;
  longint window_toggled_bits = 0;
  longint window_line_pairs = 0;
  logic [511:0] last_beat_data;
  bit last_beat_seen = 1'b0;
  bit group_counted[int];
  longint outcomes_total[bit [3:0]];

  // miss driver
  typedef struct {
    bit [3:0] context_id;
    bit [35:0] vpn;
    bit [3:0] access;
    int group;
  } miss_request_t;

  miss_request_t miss_queue[$];
  bit [19:0] next_tag = 20'h00100;
  int presented_group = -1;

  // snoop driver and ack checker
  typedef struct {
    line_addr_t address;
    bit store;
    int version;
  } snoop_request_t;

  typedef struct {
    bit [7:0] id;
    longint handshake;
    line_addr_t address;
    bit store;
    int version;
    bit late;
  } snoop_wait_t;

  snoop_request_t snoop_queue[$];
  snoop_wait_t ack_queue[$];
  snoop_request_t snoop_presented;
  bit [7:0] next_snoop_id = 8'h00;

  // fabric: single-beat reads answered after a latency, out of order across IDs, in order within one
  typedef struct {
    bit [7:0] id;
    line_addr_t address;
    longint due;
    line_t data;
    int kind;
  } read_t;

  read_t reads[$];
  longint release_at[line_addr_t];
  int reads_of_line[line_addr_t];
  longint last_read_cycle[line_addr_t];
  bit [7:0] ar_generation = 8'd0;
  bit ar_seen_since_reset = 1'b0;
  bit [1:0] ar_generation_before_reset;
  int releases_since_read = 0;
  int ar_held_resets = 0;
  bit ar_waiting = 1'b0;
  longint ar_presented = 0;
  logic [66:0] ar_last;

  // reply checker
  bit rsp_waiting = 1'b0;
  logic [95:0] rsp_last;
  longint rsp_presented = 0;

  // APB master
  longint apb_started;
  longint apb_finished;
  bit apb_abandoned;

  // transfers offered as rst_n falls, and the edges that take and answer them
  bit watch_on = 1'b0;
  bit [7:0] watched_snoop = 8'd0;
  bit [19:0] watched_tag = 20'd0;
  longint watched_snoop_taken[$];
  longint watched_snoop_acks[$];
  longint watched_miss_taken[$];
  longint watched_replies[$];

  // clk edges as applied, and the times of a read across a core reset
  realtime clk_edge_time = 0.0;
  realtime clk_period_seen = 1.0;
  realtime access_edge_time = 0.0;
  realtime reset_fall_time = 0.0;
  realtime read_end_time = 0.0;

  // table building: content that a walk may have seen changes only by a store with its snoop
  bit page_taken[bit [31:0]];
  bit page_linked[bit [31:0]];
  bit traffic_started = 1'b0;

  typedef struct {
    bit [3:0] context_id;
    bit [35:0] vpn;
    bit [3:0] permissions;
  } target_t;

  typedef target_t target_list_t[$];

  target_t pool[$];
  bit [31:0] pool_root[16];
  bit ar_seen_before_reset = 1'b0;
  longint watchdog_cycles = 400000;
  int parked = 0;
  bit trace = 1'b0;

  // install window cases: lookup pressure, the walks of a case and the reads counted in it
  bit pressure_on = 1'b0;
  int pressure_count = 0;
  target_t pressure_targets[$];
  int case_reads[line_addr_t];
  bit [3:0] case_context;
  target_t case_leader;
  target_t case_second;
  target_t duplicate_third;
  line_addr_t case_lines[$];
  longint case_release;
  longint stream_start;
  bit [15:0] stream_low;

  // under the snoop stream the second miss is pushed 4 cycles after the release and parks 10 (level 0)
  // or 15 (level 1) cycles after it. The stream ends at 20, the install completes at 22 and the walk
  // wakes at 23, and a stream kept up to 50 makes the install time out at 34. A root write aborts its
  // walks at the fourth clk edge after the pclk falling edge 20 ns into the access. These are the
  // cycles of release 1.1, and each sweep reaches several cycles past them on both sides.
  localparam int SECOND_AT = 4;
  localparam int STREAM_END = 20;
  localparam int TIMEOUT_STREAM_END = 50;
  localparam real APB_LAUNCH_NS = 20.0;
  localparam int ROOT_ABORT_EDGES = 4;

  // the liveness pass of Verilator 5.046 loses a write to a local variable when a method call or a
  // timing control follows it inside the same branch or loop body, so such writes come after the
  // calls or return from a function of their own (random_data_line, stuck_mask)
  class bench;

    function automatic void fail(string text);
      errors++;
      if (errors <= 60)
        $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
      else if (errors == 61)
        $display("ERROR %s: further errors not printed", test_name);
    endfunction

    function automatic void note(string text);
      $display("note %s cycle %0d: %s", test_name, cycle, text);
    endfunction

    task automatic tick(int count = 1);
      repeat (count) @(negedge clk);
    endtask

    function automatic bit line_held(line_addr_t address);
      return release_at.exists(address) && cycle < release_at[address];
    endfunction

    function automatic void check_reply(logic [95:0] data, longint presented);
      bit [19:0] tag;
      result_t seen;
      miss_t miss;
      outcome_t found[$];
      bit matched;
      string expected;

      if ($isunknown(data)) begin
        fail($sformatf("rsp_data has unknown bits: %h", data));
        return;
      end
      tag = data[95:76];
      seen.status = data[75:72];
      seen.permissions = data[71:68];
      seen.ppn = data[67:36];

      if (model.outstanding.exists(tag)) begin
        miss = model.outstanding[tag];
        model.outstanding.delete(tag);
      end else if (model.dropped.exists(tag)) begin
        miss = model.dropped[tag];
        model.dropped.delete(tag);
        if (presented > model.drop_cycle)
          fail($sformatf("reply tag %05h for a miss dropped by the core reset at %0d, presented at %0d",
                         tag, model.drop_cycle, presented));
      end else begin
        fail($sformatf("reply with tag %05h that no miss in flight carries (data %h)", tag, data));
        return;
      end

      replies++;
      last_reply_cycle = cycle;
      if (in_window)
        window_replies++;
      if (data[35:0] != miss.vpn)
        fail($sformatf("reply tag %05h vpn %09h, miss had vpn %09h", tag, data[35:0], miss.vpn));

      model.outcomes(miss.context_id, miss.vpn, miss.access, presented, 1'b0, found);
      matched = 1'b0;
      expected = "";
      foreach (found[i]) begin
        if (found[i].result == seen && !matched) begin
          matched = 1'b1;
          if (miss.group >= 0 && !group_counted.exists(miss.group)) begin
            group_counted[miss.group] = 1'b1;
            if (in_window)
              window_lines += longint'(found[i].lines);
          end
        end
        expected = {expected, (i > 0) ? " or " : "", result_text(found[i].result)};
      end
      if (!matched)
        fail($sformatf("reply tag %05h ctx %0d vpn %09h access %04b accepted %0d presented %0d: expected %s, seen %s",
                       tag, miss.context_id, miss.vpn, miss.access, miss.accepted, presented, expected,
                       result_text(seen)));
      if (outcomes_total.exists(seen.status))
        outcomes_total[seen.status]++;
      else
        outcomes_total[seen.status] = 1;
    endfunction

    task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr);
      int waited;
      apb_abandoned = 1'b0;
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      apb_started = cycle;
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
      end while (apb_pready !== 1'b1 && presetn === 1'b1 && waited < 2000);
      rdata = apb_prdata;
      slverr = apb_pslverr === 1'b1;
      if (presetn !== 1'b1)
        apb_abandoned = 1'b1;
      else if (waited >= 2000)
        fail($sformatf("APB access to %03h never completed", address));
      apb_finished = cycle;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    endtask

    task automatic apb_write(bit [11:0] address, bit [31:0] data);
      bit [31:0] rdata;
      bit slverr;
      apb_access(1'b1, address, data, rdata, slverr);
      if (slverr)
        fail($sformatf("APB write %03h got pslverr", address));
    endtask

    task automatic apb_read(bit [11:0] address, output bit [31:0] data);
      bit slverr;
      apb_access(1'b0, address, 32'd0, data, slverr);
      if (slverr)
        fail($sformatf("APB read %03h got pslverr", address));
      if ($isunknown(data))
        fail($sformatf("APB read %03h returned unknown bits", address));
    endtask

    task automatic apb_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      apb_read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s: read %03h = %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    endtask

    task automatic set_root(bit [3:0] context_id, bit [31:0] page);
      int version;
      version = model.root_write(context_id, page, cycle);
      apb_write(REG_ROOT + 12'(4 * context_id), page);
      model.root_written(context_id, version, cycle);
    endtask

    task automatic set_ctrl(bit enable, bit [3:0] arcache, bit [2:0] arprot);
      apb_write(REG_CTRL, {21'd0, arprot, arcache, 3'd0, enable});
      expected_arcache = arcache;
      expected_arprot = arprot;
    endtask

    function automatic bit [31:0] new_page(int align = 1);
      bit [63:0] value;
      bit [31:0] page;
      value = rng64();
      page = value[31:0] & ~32'(align - 1);
      while (page_taken.exists(page) || page == 32'd0) begin
        value = rng64();
        page = value[31:0] & ~32'(align - 1);
      end
      page_taken[page] = 1'b1;
      return page;
    endfunction

    function automatic void store(line_addr_t address, line_t data);
      snoop_request_t request;
      request.address = address;
      request.store = 1'b1;
      request.version = model.store_line(address, data, cycle);
      snoop_queue.push_back(request);
    endfunction

    function automatic void snoop_only(line_addr_t address);
      snoop_request_t request;
      request.address = address;
      request.store = 1'b0;
      request.version = 0;
      snoop_queue.push_back(request);
    endfunction

    function automatic line_addr_t random_data_line();
      bit [63:0] value;
      value = rng64();
      while (model.line_known(value[37:0]))
        value = rng64();
      return value[37:0];
    endfunction

    function automatic void put_line(line_addr_t address, line_t data);
      if (traffic_started && page_linked.exists(address[37:6]))
        store(address, data);
      else
        model.init_line(address, data);
    endfunction

    function automatic line_t line_or_blank(line_addr_t address);
      if (model.line_known(address))
        return model.line_now(address);
      return blank_line();
    endfunction

    function automatic void put_entry(line_addr_t address, bit [2:0] k, bit [63:0] entry);
      put_line(address, with_entry(line_or_blank(address), k, entry));
    endfunction

    // builds the path of vpn under a level-0 table page; new tables are aligned to align pages
    function automatic void map_from(bit [31:0] root_page, bit [35:0] vpn, bit [31:0] ppn, bit [3:0] permissions,
                                     int align = 1);
      bit [31:0] page;
      bit [31:0] fresh[$];
      bit [8:0] index;
      line_addr_t address;
      bit [63:0] entry;
      page = root_page;
      for (int level = 0; level < 3; level++) begin
        index = level_index(vpn, level);
        address = line_address(page, index);
        entry = entry_of(line_or_blank(address), index[2:0]);
        if (!model.line_known(address) || !entry[0]) begin
          entry = make_entry(1'b1, 4'(rng64()), new_page(align));
          put_entry(address, index[2:0], entry);
          fresh.push_back(entry[43:12]);
        end
        page = entry[43:12];
      end
      index = level_index(vpn, 3);
      put_entry(line_address(page, index), index[2:0], make_entry(1'b1, permissions, ppn));
      foreach (fresh[i])
        page_linked[fresh[i]] = 1'b1;
    endfunction

    function automatic void map(bit [3:0] context_id, bit [35:0] vpn, bit [31:0] ppn, bit [3:0] permissions,
                                int align = 1);
      map_from(model.root_now(context_id), vpn, ppn, permissions, align);
    endfunction

    // a fresh table for level top_level whose chain maps vpn to ppn; no walk can reach it yet
    function automatic bit [31:0] build_subtree(bit [35:0] vpn, int top_level, bit [31:0] ppn, bit [3:0] permissions);
      bit [31:0] page;
      bit [31:0] child;
      bit [8:0] index;
      line_addr_t address;
      page = new_page();
      index = level_index(vpn, 3);
      address = line_address(page, index);
      model.init_line(address, with_entry(blank_line(), index[2:0], make_entry(1'b1, permissions, ppn)));
      for (int level = 2; level >= top_level; level--) begin
        child = page;
        page = new_page();
        index = level_index(vpn, level);
        address = line_address(page, index);
        model.init_line(address, with_entry(blank_line(), index[2:0], make_entry(1'b1, 4'(rng64()), child)));
      end
      return page;
    endfunction

    function automatic void link_subtree(bit [31:0] top_page, bit [35:0] vpn, int top_level);
      bit [31:0] page;
      bit [8:0] index;
      bit [63:0] entry;
      page = top_page;
      for (int level = top_level; level < 4; level++) begin
        page_linked[page] = 1'b1;
        if (level == 3)
          break;
        index = level_index(vpn, level);
        entry = entry_of(model.line_now(line_address(page, index)), index[2:0]);
        page = entry[43:12];
      end
    endfunction

    // a vpn whose line keys equal base's down to level and differ below it (level -1: shares nothing)
    function automatic bit [35:0] vpn_near(bit [35:0] base, int level);
      bit [35:0] mask;
      bit [35:0] result;
      bit [63:0] value;
      int keep;
      keep = (level < 0) ? 0 : 6 + 9 * level;
      mask = (keep == 0) ? 36'd0 : ~36'd0 << (36 - keep);
      value = rng64();
      result = (base & mask) | (value[35:0] & ~mask);
      while (level < 3 && line_key(4'd0, result, level + 1) == line_key(4'd0, base, level + 1)) begin
        value = rng64();
        result = (base & mask) | (value[35:0] & ~mask);
      end
      return result;
    endfunction

    function automatic bit [3:0] access_for(bit [3:0] permissions);
      bit [63:0] value;
      value = rng64();
      return chance(75) ? (permissions & value[3:0]) : value[3:0];
    endfunction

    function automatic target_t make_target(bit [3:0] context_id, bit [35:0] vpn, int align = 1);
      target_t target;
      bit [63:0] value;
      value = rng64();
      target.context_id = context_id;
      target.vpn = vpn;
      target.permissions = value[35:32] | 4'b0001;
      map(context_id, vpn, value[31:0], target.permissions, align);
      return target;
    endfunction

    function automatic void build_pool(int count, int first_context, int last_context);
      target_t base;
      bit [63:0] value;
      for (int i = 0; i < count; i++) begin
        if (pool.size() == 0 || chance(15)) begin
          value = rng64();
          pool.push_back(make_target(4'(rng_range(first_context, last_context)), value[35:0]));
        end else begin
          base = pool[rng_below(pool.size())];
          pool.push_back(make_target(base.context_id, vpn_near(base.vpn, rng_range(0, 3))));
        end
      end
    endfunction

    task automatic setup_roots(int first_context = 0, int last_context = 14);
      bit [31:0] page;
      for (int c = first_context; c <= last_context; c++) begin
        page = new_page();
        set_root(4'(c), page);
        page_linked[page] = 1'b1;
      end
      page_linked[32'd0] = 1'b1;
    endtask

    // sequencing
    task automatic push_miss(bit [3:0] context_id, bit [35:0] vpn, bit [3:0] access, int group = -1);
      miss_request_t request;
      request.context_id = context_id;
      request.vpn = vpn;
      request.access = access;
      request.group = group;
      miss_queue.push_back(request);
      misses_pushed++;
      traffic_started = 1'b1;
    endtask

    task automatic push_target(target_t target);
      push_miss(target.context_id, target.vpn, access_for(target.permissions));
    endtask

    task automatic wait_taken(int limit = 20000);
      int waited;
      waited = 0;
      while (misses_accepted < misses_pushed && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("%0d misses not accepted after %0d cycles", misses_pushed - misses_accepted, limit));
    endtask

    task automatic wait_reads(int count, int limit = 5000);
      longint target;
      int waited;
      target = reads_issued + count;
      waited = 0;
      while (reads_issued < target && waited < limit) begin
        tick();
        waited++;
      end
    endtask

    task automatic wait_read_of(line_addr_t address, int earlier, int limit = 5000);
      int waited;
      waited = 0;
      while ((!reads_of_line.exists(address) || reads_of_line[address] <= earlier) && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("no read of line %010h within %0d cycles", address, limit));
    endtask

    function automatic int reads_of(line_addr_t address);
      return reads_of_line.exists(address) ? reads_of_line[address] : 0;
    endfunction

    task automatic wait_snoops(int limit = 5000);
      int waited;
      waited = 0;
      while ((snoop_queue.size() > 0 || snp_valid || ack_queue.size() > 0) && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit)
        fail("snoops not all acked");
    endtask

    function automatic bit quiet();
      return misses_accepted == misses_pushed && model.outstanding.size() == parked && !miss_valid &&
             snoop_queue.size() == 0 && !snp_valid && ack_queue.size() == 0 &&
             reads.size() == parked && !m_axi_rvalid && rsp_valid !== 1'b1 && m_axi_arvalid !== 1'b1;
    endfunction

    // walks of context 15 (root 0) parked on held level-0 reads take the lowest walker indices, so that
    // the walks of a directed case run on higher ones
    task automatic park_walkers(int count);
      for (int k = 0; k < count; k++)
        snoop_only({32'd0, 6'(k)});
      wait_snoops();
      for (int k = 0; k < count; k++) begin
        hold_line({32'd0, 6'(k)});
        push_miss(4'd15, {6'(k), 30'(rng64())}, 4'd0);
      end
      wait_taken();
      while (reads.size() < count)
        tick();
      parked = count;
    endtask

    task automatic release_parked();
      for (int k = 0; k < parked; k++)
        release_line({32'd0, 6'(k)}, cycle);
      parked = 0;
      wait_quiet(5000, 2);
    endtask

    task automatic dump_state();
      int shown;
      miss_t miss;
      $display("state: %0d misses queued, %0d outstanding, %0d reads at the fabric, %0d snoops waiting for ack",
               miss_queue.size(), model.outstanding.size(), reads.size(), ack_queue.size());
      shown = 0;
      foreach (model.outstanding[tag])
        if (shown < 8) begin
          miss = model.outstanding[tag];
          $display("  outstanding tag %05h ctx %0d vpn %09h accepted %0d", tag, miss.context_id, miss.vpn, miss.accepted);
          shown++;
        end
      foreach (reads[i])
        if (i < 8)
          $display("  read id %02h line %010h due %0d held %0d", reads[i].id, reads[i].address, reads[i].due,
                   line_held(reads[i].address));
    endtask

    task automatic wait_quiet(int limit = 30000, int settle = 20);
      int waited;
      waited = 0;
      while (!quiet() && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("traffic did not drain in %0d cycles", limit));
        dump_state();
      end
      tick(settle);
    endtask

    function automatic void hold_line(line_addr_t address);
      release_at[address] = NEVER;
    endfunction

    function automatic void release_line(line_addr_t address, longint at);
      release_at[address] = at;
    endfunction

    function automatic void set_knobs(int miss_idle, int rsp_pct, int ar_pct, int low, int high);
      miss_idle_pct = miss_idle;
      rsp_ready_pct = rsp_pct;
      arready_pct = ar_pct;
      latency_min = low;
      latency_max = high;
    endfunction

    // every line of the targets fits its cache set (4 ways) and its filter set (2 ways)
    function automatic bit paths_fit(target_t targets[$]);
      int cache_sets[bit [5:0]];
      int filter_sets[bit [7:0]];
      bit seen[line_addr_t];
      line_addr_t lines[$];
      foreach (targets[i]) begin
        void'(model.path_lines(targets[i].context_id, targets[i].vpn, lines));
        foreach (lines[k])
          if (!seen.exists(lines[k])) begin
            seen[lines[k]] = 1'b1;
            cache_sets[lines[k][5:0]] = cache_sets.exists(lines[k][5:0]) ? cache_sets[lines[k][5:0]] + 1 : 1;
            filter_sets[lines[k][7:0]] = filter_sets.exists(lines[k][7:0]) ? filter_sets[lines[k][7:0]] + 1 : 1;
          end
      end
      foreach (cache_sets[s])
        if (cache_sets[s] > 4)
          return 1'b0;
      foreach (filter_sets[s])
        if (filter_sets[s] > 2)
          return 1'b0;
      return 1'b1;
    endfunction

    // uncaches every line of the targets, walks each target alone, then walks them again: with no more
    // lines than ways in any cache or filter set, the second pass must find every line cached
    task automatic check_cached(target_t targets[$], string what);
      longint earlier;
      line_addr_t lines[$];
      bit stored[line_addr_t];
      foreach (targets[i]) begin
        void'(model.path_lines(targets[i].context_id, targets[i].vpn, lines));
        foreach (lines[k])
          if (!stored.exists(lines[k])) begin
            stored[lines[k]] = 1'b1;
            store(lines[k], model.line_now(lines[k]));
          end
      end
      wait_snoops();
      foreach (targets[i]) begin
        push_target(targets[i]);
        wait_quiet(5000, 30);
      end
      earlier = reads_issued;
      foreach (targets[i])
        push_target(targets[i]);
      wait_quiet(5000, 10);
      if (reads_issued != earlier)
        fail($sformatf("%s: %0d table lines fetched again by walks whose lines were all cached", what,
                       reads_issued - earlier));
    endtask

    task automatic random_traffic(int count, int snoop_pct, int store_pct, int merge_pct = 20);
      target_t target;
      line_addr_t lines[$];
      line_addr_t address;
      bit [35:0] vpn;
      int level;
      for (int i = 0; i < count; i++) begin
        while (miss_queue.size() > 3)
          tick();
        target = pool[rng_below(pool.size())];
        vpn = chance(merge_pct) ? vpn_near(target.vpn, 3) : target.vpn;
        push_miss(target.context_id, vpn, access_for(target.permissions));
        if (chance(snoop_pct))
          snoop_only(random_data_line());
        if (chance(store_pct)) begin
          target = pool[rng_below(pool.size())];
          level = model.path_lines(target.context_id, target.vpn, lines) - 1;
          level = rng_range(0, level);
          address = lines[level];
          if (level == 3)
            store(address, with_entry(model.line_now(address), target.vpn[2:0],
                                      make_entry(1'b1, 4'(rng64()) | 4'b0001, 32'(rng64()))));
          else
            store(address, model.line_now(address));
        end
        tick();
      end
    endtask

    // power-on
    task automatic power_on();
      bit [31:0] data;
      #1;
      rst_n = 1'b0;
      presetn = 1'b0;
      core_in_reset = 1'b1;
      repeat (2) @(posedge pclk);
      // the reset bypass of scan test holds both domains in reset as well
      test_mode = 1'b1;
      repeat (2) @(posedge pclk);
      if (miss_ready !== 1'b0 || snp_ready !== 1'b0 || m_axi_rready !== 1'b0 || apb_pready !== 1'b0)
        fail("a ready or pready high with both resets low and test_mode set");
      test_mode = 1'b0;
      @(negedge pclk);
      presetn = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      reset_release_cycle = cycle;
      tick(6);
      core_in_reset = 1'b0;
      checks_on = 1'b1;

      apb_read(REG_WALKERS, data);
      walkers = int'(data[5:0]);
      if (walkers < 24 || walkers > 48)
        fail($sformatf("WALKERS reads %0d, outside 24..48", walkers));
      apb_read(REG_CTRL, data);
      ctrl_enable_at_reset = data[0];
      if (data[7:4] != 4'b0011 || data[10:8] != 3'b000)
        fail($sformatf("CTRL after reset %08h: ARCACHE %04b ARPROT %03b, expected 0011 and 000", data, data[7:4], data[10:8]));
      apb_expect(REG_STATUS, 32'h1, 32'hf, "STATUS after reset");
      apb_expect(REG_BIST_RESULT, 32'h0, 32'h1ff, "BIST_RESULT after reset");
      if (!ctrl_enable_at_reset)
        set_ctrl(1'b1, 4'b0011, 3'b000);
    endtask

    // core reset in mid-cycle; roots and control return to their reset values
    task automatic core_reset_assert();
      @(negedge clk);
      #(period_ns * 0.1);
      core_reset_fall();
    endtask

    function automatic void core_reset_fall();
      // resets with no read between them each advance the generation once more
      if (ar_seen_since_reset || !ar_seen_before_reset) begin
        ar_seen_before_reset = reads_issued > 0;
        ar_generation_before_reset = ar_generation[1:0];
        releases_since_read = 0;
      end
      ar_seen_since_reset = 1'b0;
      rst_n = 1'b0;
      core_in_reset = 1'b1;
      reset_assert_cycle = cycle;
      model.core_reset(cycle);
      expected_arcache = 4'b0011;
      expected_arprot = 3'b000;
    endfunction

    task automatic core_reset_release();
      @(negedge clk);
      #(period_ns * 0.2);
      core_reset_rise();
    endtask

    task automatic core_reset_rise();
      rst_n = 1'b1;
      reset_release_cycle = cycle;
      releases_since_read++;
      fork
        begin
          tick(8);
          core_in_reset = 1'b0;
        end
      join_none
    endtask

    task automatic core_reset(int low_cycles);
      core_reset_assert();
      tick(low_cycles);
      core_reset_release();
    endtask

    // basic run
    task automatic registers_test();
      bit [31:0] data;
      bit [31:0] values[16];
      bit [31:0] saved[16];

      apb_expect(REG_WALKERS, 32'(walkers), 32'hffff_ffff, "WALKERS");
      foreach (values[c]) begin
        apb_read(REG_ROOT + 12'(4 * c), saved[c]);
        values[c] = 32'(rng64());
        apb_write(REG_ROOT + 12'(4 * c), values[c]);
      end
      foreach (values[c])
        apb_expect(REG_ROOT + 12'(4 * c), values[c], 32'hffff_ffff, $sformatf("ROOT[%0d]", c));
      foreach (values[c])
        apb_write(REG_ROOT + 12'(4 * c), saved[c]);

      set_ctrl(1'b1, 4'b1010, 3'b101);
      apb_expect(REG_CTRL, 32'h0000_05a1, 32'h0000_07f1, "CTRL fields");
      set_ctrl(1'b1, 4'b0011, 3'b000);

      // read-only and unmapped offsets
      apb_write(REG_STATUS, 32'hffff_ffff);
      apb_write(REG_WALKERS, 32'h0);
      apb_write(REG_BIST_RESULT, 32'hffff_ffff);
      apb_expect(REG_WALKERS, 32'(walkers), 32'h3f, "WALKERS after a write");
      apb_expect(REG_BIST_RESULT, 32'h0, 32'h1ff, "BIST_RESULT after a write");
      apb_expect(REG_STATUS, 32'h1, 32'hf, "STATUS after a write");
      apb_write(12'h014, 32'hdead_beef);
      apb_write(12'h0fc, 32'hdead_beef);
      apb_write(12'h140, 32'hdead_beef);
      apb_write(12'hffc, 32'hdead_beef);
      apb_expect(12'h014, 32'h0, 32'hffff_ffff, "unmapped 014");
      apb_expect(12'h0fc, 32'h0, 32'hffff_ffff, "unmapped 0fc");
      apb_expect(12'h140, 32'h0, 32'hffff_ffff, "unmapped 140");
      apb_expect(12'h800, 32'h0, 32'hffff_ffff, "unmapped 800");
      apb_expect(12'hffc, 32'h0, 32'hffff_ffff, "unmapped ffc");
      apb_expect(REG_ROOT + 12'd8, saved[2], 32'hffff_ffff, "ROOT[2] after unmapped writes");
    endtask

    task automatic merge_levels_test();
      target_t leader;
      target_t group[$];
      line_addr_t lines[$];
      int leaf_reads;
      set_knobs(0, 100, 100, 120, 160);
      for (int round = 0; round < 6; round++) begin
        group.delete();
        leader = make_target(4'(rng_range(0, 14)), 36'(rng64()));
        group.push_back(leader);
        for (int level = 3; level >= -1; level--)
          for (int k = 0; k < 2; k++)
            group.push_back(make_target(leader.context_id, vpn_near(leader.vpn, level)));
        // followers of followers
        group.push_back(make_target(leader.context_id, vpn_near(group[5].vpn, 2)));
        group.push_back(make_target(leader.context_id, vpn_near(group[7].vpn, 3)));
        void'(model.path_lines(leader.context_id, leader.vpn, lines));
        leaf_reads = reads_of(lines[3]);
        foreach (group[i])
          push_target(group[i]);
        // full merges onto the leader's leaf line with every entry index
        for (int k = 0; k < 8; k++)
          push_miss(leader.context_id, {leader.vpn[35:3], 3'(k)}, 4'(rng64()));
        wait_quiet(10000, 10);
        if (reads_of(lines[3]) != leaf_reads + 1)
          fail($sformatf("leaf line %010h read %0d times by a walk and its full merges", lines[3],
                         reads_of(lines[3]) - leaf_reads));
      end
    endtask

    // a miss that matches one walk at level 0 and a later walk at level 2 follows the deeper one, so the
    // level-1 and level-2 lines that it shares with that walk are read once
    task automatic deepest_follow_test();
      target_t first;
      target_t second;
      target_t third;
      line_addr_t lines[$];
      int earlier[4];
      set_knobs(0, 100, 100, 20, 30);
      for (int round = 0; round < 4; round++) begin
        first = make_target(4'd13, 36'(rng64()));
        second = make_target(4'd13, vpn_near(first.vpn, 0));
        third = make_target(4'd13, vpn_near(second.vpn, 2));
        void'(model.path_lines(4'd13, second.vpn, lines));
        for (int level = 0; level < 3; level++)
          store(lines[level], model.line_now(lines[level]));
        wait_snoops();
        foreach (earlier[level])
          earlier[level] = reads_of(lines[level]);
        hold_line(lines[0]);
        push_target(first);
        wait_read_of(lines[0], earlier[0]);
        push_target(second);
        push_target(third);
        wait_taken();
        tick(10);
        release_line(lines[0], cycle);
        wait_quiet(5000, 10);
        for (int level = 0; level < 3; level++)
          if (reads_of(lines[level]) != earlier[level] + 1)
            fail($sformatf("deepest follow round %0d: level-%0d line %010h read %0d times by three walks that share it",
                           round, level, lines[level], reads_of(lines[level]) - earlier[level]));
      end
    endtask

    // context 15 keeps root 0, and its misses to lines of that table that hold no valid entry take
    // exactly one lookup each and hit once the line is cached. The first 16 such lines from line 16 on
    // are used, which are lines 16 to 31 unless a case has mapped pages under root 0.
    function automatic bit [35:0] pressure_vpn();
      bit [63:0] value;
      value = rng64();
      return {pressure_targets[pressure_count % pressure_targets.size()].vpn[35:30], value[29:0]};
    endfunction

    task automatic lookup_pressure();
      while (pressure_on) begin
        if (miss_queue.size() == 0) begin
          push_miss(4'd15, pressure_vpn(), 4'd0);
          pressure_count++;
        end
        tick();
      end
    endtask

    function automatic bit line_empty(line_addr_t address);
      line_t data;
      data = model.line_now(address);
      for (int k = 0; k < 8; k++)
        if (data[64 * k])
          return 1'b0;
      return 1'b1;
    endfunction

    function automatic void pressure_lines();
      pressure_targets.delete();
      for (int index = 16; index < 64 && pressure_targets.size() < 16; index++)
        if (line_empty({32'd0, 6'(index)}))
          pressure_targets.push_back('{4'd15, {6'(index), 30'(rng64())}, 4'd1});
    endfunction

    function automatic int reads_in_case(line_addr_t address);
      return reads_of(address) - (case_reads.exists(address) ? case_reads[address] : 0);
    endfunction

    // a leader fetches its level-L line while the install of that line is held off, either by
    // pressure misses that take the tag SRAM in nearly every cycle or by a snoop in every cycle (the
    // stream). The second miss follows the leader at level L+1, or shares its lines down to level L
    // and matches no walk. The caller releases the line and pushes the second miss after the fill.
    task automatic open_window(bit [3:0] context_id, bit [35:0] vpn, int level, bit follows, bit stream);
      case_context = context_id;
      case_leader = make_target(context_id, vpn);
      case_second = make_target(context_id, vpn_near(vpn, follows ? level + 1 : level));
      void'(model.path_lines(context_id, vpn, case_lines));
      store(case_lines[level], model.line_now(case_lines[level]));
      wait_snoops();

      // level-0 line cached first
      if (level > 0) begin
        push_miss(context_id, vpn_near(vpn, 0), 4'd0);
        wait_quiet(5000, 40);
      end
      if (stream)
        stream_low = quiet_low();
      else
        walk_until_cached(pressure_targets, "install window pressure lines");

      case_reads = reads_of_line;
      hold_line(case_lines[level]);
      hold_line(case_lines[level + 1]);
      push_target(case_leader);
      wait_read_of(case_lines[level], reads_of(case_lines[level]));
      if (!stream) begin
        pressure_on = 1'b1;
        fork
          lookup_pressure();
        join_none
      end
    endtask

    task automatic release_window(int level, string what);
      release_line(case_lines[level], cycle);
      case_release = cycle;
      if (trace)
        $display("trace %0d window level %0d line %010h released: %s", cycle, level, case_lines[level], what);
    endtask

    // cycles counted from the release, whose beat is taken in the next cycle and waits 15 cycles for
    // the data SRAMs
    task automatic run_window(int level, int second_at, int pressure_end);
      while (cycle < case_release + second_at)
        tick();
      push_target(case_second);
      while (cycle < case_release + pressure_end)
        tick();
      pressure_on = 1'b0;
      tick(60);
      release_line(case_lines[level + 1], cycle);
      wait_quiet(5000, 10);
    endtask

    // PA[21:6] of no line of the case, for snoops that must abort nothing
    function automatic bit [15:0] quiet_low();
      line_addr_t lines[$];
      bit [15:0] low;
      bit clash;
      do begin
        low = 16'(rng64());
        clash = 1'b0;
        void'(model.path_lines(case_context, case_second.vpn, lines));
        foreach (lines[k])
          clash |= lines[k][15:0] == low;
        foreach (case_lines[k])
          clash |= case_lines[k][15:0] == low;
      end while (clash);
      return low;
    endfunction

    function automatic line_addr_t stream_line();
      line_addr_t address;
      address = random_data_line();
      return {address[37:16], stream_low};
    endfunction

    // cycles counted from the release, which comes after 14 cycles of the stream, once the read is
    // due at the fabric, so the beat is taken in the next cycle and filled at once. The snoops go to
    // uncached lines and abort nothing. At store_at a store takes the place of the snoop: it changes
    // the entry of the second miss in its line of store_level, which is its own level-L line or the
    // level-0 line that both walks have consumed.
    task automatic run_stream_window(int level, string what, int stream_end, int store_at = -1000, int store_level = 0);
      stream_start = cycle + 14;
      for (int at = -14; at <= stream_end || at <= store_at; at++) begin
        while (cycle < stream_start + at)
          tick();
        if (at == 0)
          release_window(level, what);
        if (at == SECOND_AT)
          push_target(case_second);
        if (at == store_at)
          store_changed(case_context, case_second.vpn, store_level);
        else if (at < stream_end)
          snoop_only(stream_line());
      end
      tick(60);
      release_line(case_lines[level + 1], cycle);
      wait_quiet(5000, 10);
    endtask

    // the second miss is taken just after the fill and must wait for the install instead of reading
    // the line again, so every line of the case is read once. The pressure ends 31 cycles after the
    // release, which leaves the install time to complete within its 31 cycles at the head.
    task automatic install_window_round(int level, bit follows, int delay);
      open_window(4'd12, 36'(rng64()), level, follows, 1'b0);
      tick(12);
      release_window(level, $sformatf("second miss at %0d", 16 + delay));
      run_window(level, 16 + delay, 31);
      foreach (reads_of_line[address])
        if (reads_in_case(address) > 1)
          fail($sformatf("A21 duplicate read of line 0x%011h (%0d reads)", {address, 6'd0}, reads_in_case(address)));
    endtask

    // with the pressure on past the 31 cycles that the install may wait at the head, the install is
    // dropped, and the waiting walk wakes and reads the line a second time
    task automatic install_timeout_round(int level, bit follows, int pressure_end);
      open_window(4'd12, 36'(rng64()), level, follows, 1'b0);
      tick(12);
      release_window(level, $sformatf("pressure up to %0d", pressure_end));
      run_window(level, 19, pressure_end);
      foreach (reads_of_line[address])
        if (address == case_lines[level] ? reads_in_case(address) != 2 : reads_in_case(address) > 1)
          fail($sformatf("install timeout at level %0d, pressure up to %0d: line 0x%011h read %0d times, expected %0d",
                         level, pressure_end, {address, 6'd0}, reads_in_case(address),
                         address == case_lines[level] ? 2 : 1));
    endtask

    // contexts 12 to 14 share a root, and walks of contexts 13 and 14 read one level-0 line before
    // either fill, so two install buffer entries hold it. A walk of context 12 then parks on the entry
    // nearest the head, and parks again on the other where the first times out. The line is read by
    // the first two walks only and is cached once, so after a store to it the next walk reads it once.
    task automatic duplicate_entry_round(int pressure_end);
      int earlier;
      line_addr_t line;
      case_leader = make_target(4'd13, 36'(rng64()));
      case_second = make_target(4'd14, vpn_near(case_leader.vpn, 0));
      duplicate_third = make_target(4'd12, vpn_near(case_leader.vpn, 0));
      line = line_of(case_leader, 0);
      store(line, model.line_now(line));
      wait_snoops();
      walk_until_cached(pressure_targets, "duplicate entry pressure lines");

      case_reads = reads_of_line;
      hold_line(line);
      push_target(case_leader);
      wait_read_of(line, reads_of(line));
      push_target(case_second);
      wait_read_of(line, reads_of(line));
      pressure_on = 1'b1;
      fork
        lookup_pressure();
      join_none
      tick(12);
      release_line(line, cycle);
      case_release = cycle;
      if (trace)
        $display("trace %0d duplicate entries of line %010h released: pressure up to %0d", cycle, line, pressure_end);
      while (cycle < case_release + 19)
        tick();
      push_target(duplicate_third);
      while (cycle < case_release + pressure_end)
        tick();
      pressure_on = 1'b0;
      wait_quiet(5000, 10);
      if (reads_in_case(line) != 2)
        fail($sformatf("two entries for line %010h, pressure up to %0d: %0d reads, expected 2 by the walks under two keys",
                       line, pressure_end, reads_in_case(line)));

      earlier = reads_of(line);
      push_target(duplicate_third);
      wait_quiet(5000, 10);
      if (reads_of(line) != earlier)
        fail($sformatf("two entries for line %010h: read again although cached", line));
      store_changed(4'd12, duplicate_third.vpn, 0);
      wait_snoops();
      push_target(duplicate_third);
      wait_quiet(5000, 10);
      if (reads_of(line) != earlier + 1)
        fail($sformatf("two entries for line %010h: read %0d times after a store to it, expected once", line,
                       reads_of(line) - earlier));
    endtask

    task automatic install_window_test();
      bit [31:0] root;
      pressure_lines();
      set_knobs(0, 100, 100, 6, 12);
      for (int level = 0; level < 2; level++)
        for (int delay = 2; delay < 5; delay++) begin
          install_window_round(level, 1'b1, delay);
          install_window_round(level, 1'b0, delay);
        end
      for (int level = 0; level < 2; level++)
        for (int round = 0; round < 2; round++)
          install_timeout_round(level, round[0], 45 + 30 * round);

      root = new_page();
      for (int c = 12; c < 15; c++)
        set_root(4'(c), root);
      page_linked[root] = 1'b1;
      for (int round = 0; round < 4; round++)
        duplicate_entry_round(round < 2 ? 31 : 55);
    endtask

    // more full merges than the miss buffer holds, onto walks whose leaf reads are held at the fabric:
    // miss_ready falls, no miss is lost, and every merge is answered once the leaves return
    task automatic full_buffer_test();
      target_t targets[$];
      line_addr_t leaves[$];
      longint first_taken;
      longint taken;
      int still;
      set_knobs(0, 100, 100, 6, 12);
      for (int k = 0; k < 4; k++)
        targets.push_back(make_target(4'(k), 36'(rng64())));
      foreach (targets[i]) begin
        push_target(targets[i]);
        wait_quiet(5000, 10);
        leaves.push_back(line_of(targets[i], 3));
      end
      foreach (leaves[i])
        store(leaves[i], model.line_now(leaves[i]));
      wait_snoops();
      foreach (leaves[i])
        hold_line(leaves[i]);
      first_taken = misses_accepted;
      foreach (targets[i])
        push_target(targets[i]);
      for (int n = 0; n < 600; n++)
        push_miss(targets[n % 4].context_id, {targets[n % 4].vpn[35:3], 3'(rng64())}, 4'(rng64()), -1);
      still = 0;
      while (still < 200) begin
        taken = misses_accepted;
        tick();
        still = (misses_accepted == taken) ? still + 1 : 0;
      end
      taken = misses_accepted - first_taken;
      if (taken < 4 + 480 || taken > 4 + 512 + 2)
        fail($sformatf("miss buffer full: %0d misses taken onto four held walks, expected 4 walks and about 512 merges",
                       taken));
      if (miss_ready !== 1'b0)
        fail("miss buffer full: miss_ready high with misses waiting");
      foreach (leaves[i])
        release_line(leaves[i], cycle + 4 * i);
      wait_quiet(20000, 10);
    endtask

    task automatic eviction_test();
      target_t targets[$];
      target_t path;
      bit [35:0] base;
      bit [31:0] l2_page;
      line_addr_t lines[$];
      int first_reads;
      set_knobs(0, 100, 100, 8, 20);
      // six leaf lines in one cache set, distinct filter sets where possible
      base = {6'd9, 9'd20, 9'd40, 6'd33, 3'd0};
      for (int k = 0; k < 6; k++)
        targets.push_back(make_target(4'd1, {base[35:18], 9'(40 + 8 * k), 6'd33, 3'(k)}));
      foreach (targets[i]) begin
        push_target(targets[i]);
        wait_quiet(5000, 30);
      end
      void'(model.path_lines(4'd1, targets[0].vpn, lines));
      first_reads = reads_of(lines[3]);
      push_target(targets[0]);
      wait_quiet(5000, 30);
      note($sformatf("evicted leaf line refetched %0d times", reads_of(lines[3]) - first_reads));
      foreach (targets[i])
        push_target(targets[i]);
      wait_quiet(5000, 30);

      // two fills to one cache set in adjacent cycles, then both must be found correct
      for (int round = 0; round < 4; round++) begin
        target_t pair[$];
        int second_reads;
        line_addr_t first[$];
        line_addr_t second[$];
        pair.push_back(make_target(4'd2, {base[35:18], 9'(8 + 16 * round), 6'(17 + round), 3'd1}));
        pair.push_back(make_target(4'd2, {base[35:18], 9'(16 + 16 * round), 6'(17 + round), 3'd2}));
        // upper levels cached first
        push_miss(4'd2, {pair[0].vpn[35:9], 6'(50), 3'd0}, 4'd0);
        push_miss(4'd2, {pair[1].vpn[35:9], 6'(50), 3'd0}, 4'd0);
        wait_quiet(5000, 30);
        void'(model.path_lines(4'd2, pair[0].vpn, first));
        void'(model.path_lines(4'd2, pair[1].vpn, second));
        hold_line(first[3]);
        hold_line(second[3]);
        first_reads = reads_of(first[3]);
        second_reads = reads_of(second[3]);
        push_target(pair[0]);
        push_target(pair[1]);
        wait_read_of(first[3], first_reads);
        wait_read_of(second[3], second_reads);
        tick(4);
        release_line(first[3], cycle + 2);
        release_line(second[3], cycle + 2 + round % 2);
        wait_quiet(5000, 30);
        if (paths_fit(pair))
          check_cached(pair, "two fills to one set");
        else begin
          push_target(pair[0]);
          push_target(pair[1]);
          wait_quiet(5000, 10);
        end
      end
    endtask

    task automatic root_write_test();
      target_t targets[$];
      bit [31:0] new_root;
      bit [3:0] context_id;
      context_id = 4'd5;
      for (int k = 0; k < 12; k++)
        targets.push_back(make_target(context_id, 36'(rng64())));
      // a second tree for the same pages with other translations
      new_root = new_page();
      foreach (targets[i])
        map_from(new_root, targets[i].vpn, 32'(rng64()), targets[i].permissions);
      page_linked[new_root] = 1'b1;

      set_knobs(0, 100, 100, 60, 120);
      foreach (targets[i])
        push_target(targets[i]);
      wait_taken();
      tick(30);
      set_root(context_id, new_root);
      foreach (targets[i])
        push_target(targets[i]);
      wait_quiet(20000, 10);

      // a root write with walks draining under back-pressure
      rsp_hold = 1'b1;
      set_knobs(0, 100, 100, 6, 12);
      foreach (targets[i]) begin
        push_target(targets[i]);
        push_miss(context_id, vpn_near(targets[i].vpn, 3), 4'd0);
      end
      wait_taken();
      tick(60);
      new_root = new_page();
      foreach (targets[i])
        map_from(new_root, targets[i].vpn, 32'(rng64()), targets[i].permissions);
      page_linked[new_root] = 1'b1;
      set_root(context_id, new_root);
      rsp_hold = 1'b0;
      wait_quiet(20000, 10);
    endtask

    task automatic control_test();
      target_t target;
      bit [31:0] data;
      line_addr_t lines[$];
      longint accepted;

      // AR attributes follow CTRL
      wait_quiet();
      set_ctrl(1'b1, 4'b1111, 3'b010);
      for (int k = 0; k < 4; k++)
        push_target(make_target(4'd3, 36'(rng64())));
      wait_quiet();
      set_ctrl(1'b1, 4'b0011, 3'b000);

      // ENABLE low holds misses off
      set_ctrl(1'b0, 4'b0011, 3'b000);
      target = make_target(4'd3, 36'(rng64()));
      accepted = misses_accepted;
      push_target(target);
      tick(200);
      if (misses_accepted != accepted)
        fail("miss accepted while CTRL.ENABLE=0");
      set_ctrl(1'b1, 4'b0011, 3'b000);
      wait_quiet();

      // STATUS.IDLE with a read pending and with a reply pending
      target = make_target(4'd3, 36'(rng64()));
      void'(model.path_lines(4'd3, target.vpn, lines));
      hold_line(lines[0]);
      push_target(target);
      wait_read_of(lines[0], reads_of(lines[0]));
      apb_expect(REG_STATUS, 32'h0, 32'h1, "STATUS.IDLE with a read pending");
      release_line(lines[0], cycle);
      rsp_hold = 1'b1;
      while (rsp_valid !== 1'b1)
        tick();
      apb_expect(REG_STATUS, 32'h0, 32'h1, "STATUS.IDLE with a reply pending");
      rsp_hold = 1'b0;
      wait_quiet();
      apb_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.IDLE when idle");

      // BIST start is ignored while enabled
      apb_write(REG_BIST_CTRL, 32'h1);
      tick(50);
      apb_expect(REG_STATUS, 32'h1, 32'hf, "STATUS after a BIST start while enabled");
      push_target(target);
      wait_quiet();
    endtask

    task automatic basic_test();
      target_t targets[$];
      registers_test();
      setup_roots();

      // single walks, cold then cached
      set_knobs(0, 100, 100, 6, 20);
      do begin
        targets.delete();
        for (int k = 0; k < 6; k++)
          targets.push_back(make_target(4'(k), 36'(rng64())));
      end while (!paths_fit(targets));
      check_cached(targets, "single walks");

      merge_levels_test();
      deepest_follow_test();
      install_window_test();
      full_buffer_test();
      eviction_test();
      root_write_test();
      control_test();

      // mixed traffic with back-pressure everywhere
      build_pool(160, 0, 14);
      set_knobs(20, 70, 70, 4, 60);
      random_traffic(6000, 10, 1);
      wait_quiet();
    endtask

    // fault run
    task automatic fault_test();
      target_t leaders[$];
      target_t target;
      line_addr_t lines[$];
      bit [8:0] index;
      bit [63:0] entry;
      int kinds[4];
      kinds = '{RESP_SLVERR, RESP_DECERR, RESP_NOLAST, RESP_EXOKAY};
      setup_roots();

      // not present at each level
      for (int level = 0; level < 4; level++)
        for (int k = 0; k < 2; k++) begin
          target = make_target(4'(k), {6'(10 + 4 * level + k), 30'(rng64())});
          void'(model.path_lines(target.context_id, target.vpn, lines));
          index = level_index(target.vpn, level);
          entry = entry_of(model.line_now(lines[level]), index[2:0]);
          entry[0] = 1'b0;
          model.init_line(lines[level], with_entry(model.line_now(lines[level]), index[2:0], entry));
          leaders.push_back(target);
        end
      // bus errors of every kind at each level, and EXOKAY which is no error
      for (int level = 0; level < 4; level++)
        foreach (kinds[k]) begin
          target = make_target(4'(2 + k), {6'(40 + 4 * level + k), 30'(rng64())});
          void'(model.path_lines(target.context_id, target.vpn, lines));
          model.set_response(lines[level], kinds[k]);
          leaders.push_back(target);
        end

      // each leader alone, then with followers waiting at every deeper level
      set_knobs(0, 100, 100, 80, 120);
      foreach (leaders[i]) begin
        push_target(leaders[i]);
        wait_quiet(5000, 5);
      end
      foreach (leaders[i]) begin
        push_target(leaders[i]);
        for (int level = 0; level < 4; level++) begin
          target = make_target(leaders[i].context_id, vpn_near(leaders[i].vpn, level));
          push_target(target);
          push_miss(leaders[i].context_id, vpn_near(leaders[i].vpn, level), 4'd0);
        end
        wait_quiet(5000, 5);
      end
      // fault lines cached and shared between many walks at once
      set_knobs(0, 100, 100, 20, 60);
      foreach (leaders[i])
        for (int level = 0; level < 4; level++)
          push_miss(leaders[i].context_id, vpn_near(leaders[i].vpn, level), 4'(rng64()));
      wait_quiet();

      // mixed with good walks
      pool = leaders;
      build_pool(80, 0, 14);
      foreach (leaders[i])
        pool.push_back(leaders[i]);
      set_knobs(10, 80, 80, 4, 50);
      random_traffic(5000, 5, 0, 30);
      wait_quiet();
    endtask

    // snoop run
    // the store a test makes to a level's line: a new leaf, or a pointer to a fresh subtree
    function automatic void store_changed(bit [3:0] context_id, bit [35:0] vpn, int level);
      line_addr_t lines[$];
      bit [8:0] index;
      bit [31:0] page;
      bit [63:0] value;
      void'(model.path_lines(context_id, vpn, lines));
      index = level_index(vpn, level);
      value = rng64();
      if (level == 3)
        store(lines[3], with_entry(model.line_now(lines[3]), index[2:0], make_entry(1'b1, value[35:32] | 4'b0001, value[31:0])));
      else begin
        page = build_subtree(vpn, level + 1, value[31:0], value[35:32] | 4'b0001);
        store(lines[level], with_entry(model.line_now(lines[level]), index[2:0], make_entry(1'b1, 4'(rng64()), page)));
        link_subtree(page, vpn, level + 1);
      end
    endfunction

    task automatic snoop_hit_test();
      target_t target;
      target = make_target(4'd6, 36'(rng64()));
      set_knobs(0, 100, 100, 6, 20);
      for (int level = 0; level < 4; level++) begin
        push_target(target);
        wait_quiet();
        store_changed(target.context_id, target.vpn, level);
        wait_snoops();
        push_target(target);
        wait_quiet();
      end
      // snoops that miss, among traffic
      for (int k = 0; k < 60; k++) begin
        snoop_only(random_data_line());
        if (k % 4 == 0)
          push_target(target);
        tick();
      end
      wait_quiet();
    endtask

    // a store to a line that the walk finds in the cache, swept over the lookup stages
    task automatic lookup_race_test();
      target_t target;
      line_addr_t lines[$];
      longint accepted;
      int earlier;
      target = make_target(4'd7, 36'(rng64()));
      set_knobs(0, 100, 100, 6, 12);
      for (int level = 0; level < 4; level++)
        for (int delay = 0; delay <= 14; delay++) begin
          push_target(target);
          wait_quiet(5000, 10);
          park_walkers((15 * level + delay) % (walkers - 1));
          void'(model.path_lines(target.context_id, target.vpn, lines));
          earlier = reads_of(lines[level]);
          accepted = misses_accepted;
          push_target(target);
          push_miss(target.context_id, vpn_near(target.vpn, 3), 4'd0);
          while (misses_accepted == accepted)
            tick();
          tick(delay);
          store_changed(target.context_id, target.vpn, level);
          wait_quiet(5000, 2);
          push_target(target);
          wait_quiet(5000, 2);
          if (reads_of(lines[level]) != earlier + 1)
            fail($sformatf("lookup race level %0d delay %0d: stored line %010h read %0d times, expected once", level,
                           delay, lines[level], reads_of(lines[level]) - earlier));
          release_parked();
        end
    endtask

    // a store to the line being filled, from four cycles before the beat to six after it
    task automatic fill_race_test();
      target_t target;
      line_addr_t lines[$];
      longint beat;
      longint handshake;
      target = make_target(4'd8, 36'(rng64()));
      set_knobs(0, 100, 100, 6, 12);
      for (int level = 0; level < 4; level++)
        for (int offset = -4; offset <= 6; offset++) begin
          push_target(target);
          wait_quiet(5000, 10);
          park_walkers((11 * level + offset + 4 + 2 * level) % (walkers - 1));
          // uncache the line with a store, then fetch it again with the beat placed at a known cycle
          void'(model.path_lines(target.context_id, target.vpn, lines));
          store(lines[level], model.line_now(lines[level]));
          wait_snoops();
          hold_line(lines[level]);
          push_target(target);
          push_miss(target.context_id, vpn_near(target.vpn, 3), 4'd0);
          wait_read_of(lines[level], reads_of(lines[level]));
          beat = cycle + 8;
          release_line(lines[level], beat);
          while (cycle < beat + offset)
            tick();
          store_changed(target.context_id, target.vpn, level);
          wait_snoops();
          handshake = last_snoop_handshake_cycle;
          push_target(target);
          wait_quiet(5000, 2);
          if (!last_read_cycle.exists(lines[level]) || last_read_cycle[lines[level]] <= handshake)
            fail($sformatf("fill race level %0d offset %0d: line %010h not read again after the store at %0d",
                           level, offset, lines[level], handshake));
          release_parked();
        end
    endtask

    // a store to the line that a walk is fetching, with the walk on each walker index in turn: the beat
    // is dropped and the line read again
    task automatic discard_test();
      target_t target;
      line_addr_t lines[$];
      int earlier;
      int level;
      target = make_target(4'd8, 36'(rng64()));
      set_knobs(0, 100, 100, 6, 12);
      for (int index = 0; index < walkers; index++) begin
        level = index % 4;
        push_target(target);
        wait_quiet(5000, 10);
        park_walkers(index);
        void'(model.path_lines(target.context_id, target.vpn, lines));
        store(lines[level], model.line_now(lines[level]));
        wait_snoops();
        earlier = reads_of(lines[level]);
        hold_line(lines[level]);
        push_target(target);
        wait_read_of(lines[level], earlier);
        store_changed(target.context_id, target.vpn, level);
        wait_snoops();
        release_line(lines[level], cycle);
        wait_quiet(5000, 2);
        push_target(target);
        wait_quiet(5000, 2);
        if (reads_of(lines[level]) != earlier + 2)
          fail($sformatf("discard on walker slot %0d: line %010h read %0d times around a store to it, expected twice",
                         index, lines[level], reads_of(lines[level]) - earlier));
        release_parked();
      end
    endtask

    // a fill into the victim way while walks hit the line that way still holds
    task automatic victim_race_test();
      target_t resident[$];
      target_t incoming;
      target_t all[$];
      line_addr_t lines[$];
      bit [35:0] base;
      base = {6'd21, 9'd77, 9'd0, 9'd0};
      for (int k = 0; k < 4; k++)
        resident.push_back(make_target(4'd9, {base[35:18], 9'(64 + 8 * k), 6'd45, 3'(k)}));
      incoming = make_target(4'd9, {base[35:18], 9'(64 + 8 * 4), 6'd45, 3'd5});
      set_knobs(0, 100, 100, 6, 12);
      for (int offset = -8; offset <= 3; offset++) begin
        foreach (resident[i]) begin
          push_target(resident[i]);
          wait_quiet(5000, 10);
        end
        void'(model.path_lines(4'd9, incoming.vpn, lines));
        store(lines[3], model.line_now(lines[3]));
        wait_snoops();
        push_miss(4'd9, {incoming.vpn[35:9], 9'd0}, 4'd0);
        wait_quiet(5000, 10);
        hold_line(lines[3]);
        push_target(incoming);
        wait_read_of(lines[3], reads_of(lines[3]));
        release_line(lines[3], cycle + 12 - offset);
        tick(8);
        foreach (resident[i])
          push_target(resident[i]);
        wait_quiet(5000, 10);
      end
      all = resident;
      all.push_back(incoming);
      foreach (all[i])
        push_target(all[i]);
      wait_quiet();
    endtask

    // a line replaced in the cache keeps no filter entry that could harm its successor
    task automatic replaced_line_test();
      target_t old_line;
      target_t newer[$];
      line_addr_t lines[$];
      int earlier;
      bit [35:0] base;
      base = {6'd30, 9'd5, 9'd200, 9'd0};
      set_knobs(0, 100, 100, 6, 12);
      old_line = make_target(4'd10, {base[35:18], 9'd200, 6'd12, 3'd0});
      for (int k = 1; k <= 5; k++)
        newer.push_back(make_target(4'd10, {base[35:18], 9'(200 + 8 * k), 6'd12, 3'(k)}));
      push_target(old_line);
      wait_quiet();
      foreach (newer[i]) begin
        push_target(newer[i]);
        wait_quiet(5000, 20);
      end
      store_changed(old_line.context_id, old_line.vpn, 3);
      wait_snoops();
      earlier = reads_of(line_of(old_line, 3));
      foreach (newer[i])
        push_target(newer[i]);
      push_target(old_line);
      wait_quiet();
      if (reads_of(line_of(old_line, 3)) == earlier)
        fail("replaced line: the stored line was not read again after the ack");
      // and once more with the old line cached again, stored while a newer one is being filled
      void'(model.path_lines(newer[0].context_id, newer[0].vpn, lines));
      store(lines[3], model.line_now(lines[3]));
      wait_snoops();
      hold_line(lines[3]);
      push_target(newer[0]);
      wait_read_of(lines[3], reads_of(lines[3]));
      store_changed(old_line.context_id, old_line.vpn, 3);
      release_line(lines[3], cycle + 1);
      wait_snoops();
      earlier = reads_of(line_of(old_line, 3));
      wait_quiet();
      push_target(old_line);
      push_target(newer[0]);
      wait_quiet();
      if (reads_of(line_of(old_line, 3)) == earlier)
        fail("replaced line: the line stored during a fill of its set was not read again after the ack");
    endtask

    // a follower at level 0 while the leader's read of that line is out, with the install held off by
    // snoops to its filter set; the follower waits for the install and the line is read once
    task automatic follower_install_test();
      target_t leader;
      target_t follower;
      line_addr_t line;
      line_addr_t other;
      longint accepted;
      int earlier;
      set_knobs(0, 100, 100, 6, 12);
      for (int round = 0; round < 8; round++) begin
        leader = make_target(4'd10, 36'(rng64()));
        follower = make_target(4'd10, vpn_near(leader.vpn, 0));
        line = line_of(leader, 0);
        store(line, model.line_now(line));
        wait_snoops();
        earlier = reads_of(line);
        hold_line(line);
        push_target(leader);
        wait_read_of(line, earlier);
        accepted = misses_accepted;
        push_target(follower);
        while (misses_accepted == accepted)
          tick();
        tick(4);
        release_line(line, cycle);
        for (int k = 0; k < 3 * round; k++) begin
          other = {random_data_line() & ~38'hff, line[7:0]};
          if (other[15:8] == line[15:8])
            other[8] = ~other[8];
          snoop_only(other);
          tick();
        end
        wait_quiet(5000, 10);
        if (reads_of(line) != earlier + 1)
          fail($sformatf("follower round %0d: shared level-0 line %010h read %0d times", round, line,
                         reads_of(line) - earlier));
      end
    endtask

    // a page with chosen PA[13:12], and a path on given pages under a root that no walk has used yet
    function automatic bit [31:0] page_with_low(bit [1:0] low);
      bit [63:0] value;
      bit [31:0] page;
      value = rng64();
      page = {value[31:2], low};
      while (page_taken.exists(page) || page == 32'd0) begin
        value = rng64();
        page = {value[31:2], low};
      end
      page_taken[page] = 1'b1;
      return page;
    endfunction

    function automatic target_t path_on_pages(bit [3:0] context_id, bit [35:0] vpn, bit [31:0] root, bit [31:0] level1_page,
                                              bit [31:0] level2_page, bit [31:0] leaf_page);
      bit [31:0] pages[5];
      bit [63:0] value;
      target_t target;
      value = rng64();
      pages = '{root, level1_page, level2_page, leaf_page, value[31:0]};
      target.context_id = context_id;
      target.vpn = vpn;
      target.permissions = value[35:32] | 4'b0001;
      for (int level = 0; level < 4; level++)
        model.init_line(line_address(pages[level], level_index(vpn, level)),
                        with_entry(line_or_blank(line_address(pages[level], level_index(vpn, level))), level_index(vpn, level),
                                   make_entry(1'b1, level == 3 ? target.permissions : 4'(rng64()), pages[level + 1])));
      for (int level = 0; level < 4; level++)
        page_linked[pages[level]] = 1'b1;
      return target;
    endfunction

    function automatic line_addr_t line_of(target_t target, int level);
      line_addr_t lines[$];
      void'(model.path_lines(target.context_id, target.vpn, lines));
      return lines[level];
    endfunction

    // five leaf lines A, C, D, E and B in cache set 37 under shared upper lines; A, C and B share a filter set
    task automatic build_set_group(bit [3:0] context_id, ref target_t group[$]);
      bit [31:0] root;
      bit [31:0] level1_page;
      bit [31:0] level2_page;
      bit [1:0] lows[5];
      lows = '{2'd0, 2'd0, 2'd1, 2'd2, 2'd0};
      root = new_page();
      level1_page = new_page();
      level2_page = new_page();
      group.delete();
      for (int k = 0; k < 5; k++)
        group.push_back(path_on_pages(context_id, {6'd5, 3'd1, 6'd6, 3'd2, 6'd7, 3'(k), 6'd37, 3'(k + 1)}, root,
                                      level1_page, level2_page, page_with_low(lows[k])));
      set_root(context_id, root);
    endtask

    // uncaches the leaf lines, then caches A, C, D and E in that order, so the row pointer names A's way
    // again, and leaves B's read outstanding with A's way reserved for it
    task automatic set_group_victim(target_t group[$]);
      line_addr_t b_line;
      foreach (group[k])
        store(line_of(group[k], 3), model.line_now(line_of(group[k], 3)));
      wait_snoops();
      for (int k = 0; k < 4; k++) begin
        push_target(group[k]);
        wait_quiet(5000, 20);
      end
      b_line = line_of(group[4], 3);
      hold_line(b_line);
      push_target(group[4]);
      wait_read_of(b_line, reads_of(b_line));
      tick(4);
    endtask

    // a lookup of A whose tag compare meets the cycle in which B's fill writes A's way
    // followers that share a level with their leader while the leader fetches that level's line: the
    // lines they share are read once
    task automatic deep_follower_test();
      target_t leader;
      target_t follower;
      line_addr_t lines[$];
      int earlier[3];
      set_knobs(0, 100, 100, 8, 14);
      for (int round = 0; round < 8; round++) begin
        leader = make_target(4'd11, 36'(rng64()));
        follower = make_target(4'd11, vpn_near(leader.vpn, 1 + round % 2));
        void'(model.path_lines(4'd11, leader.vpn, lines));
        for (int level = 0; level < 3; level++)
          store(lines[level], model.line_now(lines[level]));
        wait_snoops();
        foreach (earlier[level])
          earlier[level] = reads_of(lines[level]);
        hold_line(lines[0]);
        push_target(leader);
        wait_read_of(lines[0], earlier[0]);
        push_target(follower);
        wait_taken();
        tick(4);
        release_line(lines[0], cycle);
        wait_quiet(5000, 10);
        for (int level = 0; level <= 1 + round % 2; level++)
          if (reads_of(lines[level]) != earlier[level] + 1)
            fail($sformatf("follower at level %0d: level-%0d line %010h read %0d times", 1 + round % 2, level,
                           lines[level], reads_of(lines[level]) - earlier[level]));
      end
    endtask

    // leaders held at level 1 with followers that share only their level-0 lines, over many splits of
    // the walkers: each follower walks on alone once its leader has consumed the level-0 line
    task automatic follower_progress_test();
      target_t leaders[$];
      target_t followers[$];
      int waited;
      set_knobs(0, 100, 100, 6, 10);
      for (int split = 1; split < walkers; split += 2) begin
        leaders.delete();
        followers.delete();
        for (int k = 0; k < split; k++)
          leaders.push_back(make_target(4'(k % 12), 36'(rng64())));
        for (int k = split; k < walkers; k++)
          followers.push_back(make_target(leaders[k % split].context_id, vpn_near(leaders[k % split].vpn, 0)));
        wait_snoops();
        foreach (leaders[i]) begin
          store(line_of(leaders[i], 0), model.line_now(line_of(leaders[i], 0)));
          store(line_of(leaders[i], 1), model.line_now(line_of(leaders[i], 1)));
        end
        wait_snoops();
        foreach (leaders[i]) begin
          hold_line(line_of(leaders[i], 0));
          hold_line(line_of(leaders[i], 1));
        end
        foreach (leaders[i])
          push_target(leaders[i]);
        wait_taken();
        foreach (leaders[i])
          wait_read_of(line_of(leaders[i], 0), reads_of(line_of(leaders[i], 0)) - 1);
        foreach (followers[i])
          push_target(followers[i]);
        wait_taken();
        tick(4);
        foreach (leaders[i])
          release_line(line_of(leaders[i], 0), cycle);
        waited = 0;
        while (model.outstanding.size() > leaders.size() && waited < 3000) begin
          tick();
          waited++;
        end
        if (model.outstanding.size() > leaders.size())
          fail($sformatf("%0d leaders held at level 1: %0d of %0d followers not answered", split,
                         model.outstanding.size() - leaders.size(), followers.size()));
        foreach (leaders[i])
          release_line(line_of(leaders[i], 1), cycle);
        wait_quiet(8000, 10);
      end
    endtask

    task automatic replaced_way_hit_test();
      target_t group[$];
      line_addr_t b_line;
      longint accepted;
      build_set_group(4'd12, group);
      b_line = line_of(group[4], 3);
      set_knobs(0, 100, 100, 6, 12);
      // the fill comes 3 cycles after the release and A's leaf lookup reaches L2 20 cycles after its
      // miss is taken, so offsets 10 to 24 place the fill from seven cycles before that L2 to seven after
      for (int offset = 10; offset <= 24; offset++) begin
        set_group_victim(group);
        accepted = misses_accepted;
        push_target(group[0]);
        while (misses_accepted == accepted)
          tick();
        release_line(b_line, cycle + offset);
        wait_quiet(5000, 10);
      end
    endtask

    // a snoop to A around the fill of B into A's way, with B's install bound for A's filter way; a later
    // store to B must then uncache B
    task automatic filter_window_test();
      target_t group[$];
      line_addr_t a_line;
      line_addr_t b_line;
      longint beat;
      int earlier;
      build_set_group(4'd13, group);
      a_line = line_of(group[0], 3);
      b_line = line_of(group[4], 3);
      set_knobs(0, 100, 100, 6, 12);
      for (int offset = -6; offset <= 6; offset++) begin
        set_group_victim(group);
        beat = cycle + 8;
        release_line(b_line, beat);
        while (cycle < beat + offset)
          tick();
        snoop_only(a_line);
        wait_snoops();
        wait_quiet(5000, 10);
        earlier = reads_of(b_line);
        store_changed(group[4].context_id, group[4].vpn, 3);
        wait_snoops();
        push_target(group[4]);
        wait_quiet(5000, 10);
        if (reads_of(b_line) != earlier + 1)
          fail($sformatf("filter window offset %0d: line B %010h read %0d times after a store to it, expected once",
                         offset, b_line, reads_of(b_line) - earlier));
      end
    endtask

    // a walk whose level-1 table lies in its level-0 line, with the install of that line held off by snoops
    // to its filter set while the walk goes on; the line must end up cached once
    task automatic same_line_test();
      target_t target;
      line_addr_t line;
      line_addr_t other;
      bit [31:0] root;
      bit [31:0] level2_page;
      bit [35:0] vpn;
      int earlier;
      root = new_page();
      level2_page = new_page();
      vpn = {6'd9, 3'd2, 6'd9, 3'd5, 6'd20, 3'd1, 6'd40, 3'd3};
      target = path_on_pages(4'd14, vpn, root, root, level2_page, new_page());
      set_root(4'd14, root);
      line = line_of(target, 0);
      if (line_of(target, 1) != line)
        fail("same line case: level-1 line differs from level-0 line");
      set_knobs(0, 100, 100, 6, 8);
      for (int round = 0; round < 12; round++) begin
        store(line, model.line_now(line));
        wait_snoops();
        earlier = reads_of(line);
        hold_line(line);
        push_target(target);
        wait_read_of(line, earlier);
        release_line(line, cycle + 4);
        for (int k = 0; k < 2 * round; k++) begin
          other = {random_data_line() & ~38'hff, line[7:0]};
          if (other[15:8] == line[15:8])
            other[8] = ~other[8];
          snoop_only(other);
          tick();
        end
        wait_quiet(5000, 10);
        if (round == 0 && reads_of(line) != earlier + 1)
          fail($sformatf("same line case: line %010h read %0d times by one walk with its install unhindered", line,
                         reads_of(line) - earlier));
        if (reads_of(line) > earlier + 2)
          fail($sformatf("same line case: line %010h read %0d times by one walk", line, reads_of(line) - earlier));
        // cached once: a second walk reads nothing, and after a store the line is read again
        earlier = reads_of(line);
        push_target(target);
        wait_quiet(5000, 10);
        if (reads_of(line) != earlier)
          fail($sformatf("same line case round %0d: line %010h read again although cached", round, line));
        store(line, with_entry(model.line_now(line), 3'd7, make_entry(1'b1, 4'(rng64()), 32'(rng64()))));
        wait_snoops();
        push_target(target);
        wait_quiet(5000, 10);
        if (reads_of(line) != earlier + 1)
          fail($sformatf("same line case round %0d: line %010h read %0d times after a store to it, expected once",
                         round, line, reads_of(line) - earlier));
      end
    endtask

    function automatic line_t new_leaf_entries(line_t data);
      line_t result;
      result = data;
      for (int k = 0; k < 8; k++)
        result = with_entry(result, 3'(k), make_entry(1'b1, 4'(rng64()) | 4'b0001, 32'(rng64())));
      return result;
    endfunction

    // 300 misses merged on one walk, a store to its leaf line in mid-drain with rsp_ready low
    task automatic long_merge_test(bit ready_low);
      target_t target;
      line_addr_t lines[$];
      longint replies_before;
      target = make_target(4'd11, 36'(rng64()));
      set_knobs(0, 100, 100, 6, 12);
      push_miss(target.context_id, {target.vpn[35:3], 3'd7}, 4'd0);
      wait_quiet();
      void'(model.path_lines(target.context_id, target.vpn, lines));
      hold_line(lines[3]);
      store(lines[3], model.line_now(lines[3]));
      for (int k = 0; k < 8; k++)
        store(lines[3], with_entry(model.line_now(lines[3]), 3'(k), make_entry(1'b1, 4'(rng64()) | 4'b0001, 32'(rng64()))));
      wait_snoops();
      rsp_hold = 1'b1;
      replies_before = replies;
      for (int k = 0; k < 300; k++)
        push_miss(target.context_id, {target.vpn[35:3], 3'(rng64())}, 4'(rng64()));
      wait_taken();
      release_line(lines[3], cycle);
      while (rsp_valid !== 1'b1)
        tick();
      tick(5);
      rsp_hold = 1'b0;
      while (replies < replies_before + 120)
        tick();
      // one store, so that one abort meets the replies waiting in the reply unit
      rsp_hold = ready_low;
      store(lines[3], new_leaf_entries(model.line_now(lines[3])));
      wait_snoops();
      tick(20);
      rsp_hold = 1'b0;
      wait_quiet();
      if (replies != replies_before + 300)
        fail($sformatf("long merge list gave %0d replies, expected 300", replies - replies_before));
    endtask

    // one pass over the targets, a miss every eight cycles so that installs find free tag SRAM cycles
    task automatic walk_pass(target_t targets[$], output longint count);
      longint earlier;
      earlier = reads_issued;
      foreach (targets[i]) begin
        push_target(targets[i]);
        tick(8);
      end
      wait_quiet(10000, 4);
      count = reads_issued - earlier;
    endtask

    // passes until one reads no line, so that each target's lines are all cached
    task automatic walk_until_cached(target_t targets[$], string what);
      longint count;
      int pass;
      pass = 0;
      do begin
        walk_pass(targets, count);
        pass++;
      end while (count != 0 && pass < 4);
      if (count != 0)
        fail($sformatf("%s: %0d lines still read in pass %0d", what, count, pass));
    endtask

    task automatic check_still_cached(target_t targets[$], string what);
      longint count;
      walk_pass(targets, count);
      if (count != 0)
        fail($sformatf("%s: %0d lines read again after snoops to the lines they replaced, whose filter entries must be clear",
                       what, count));
    endtask

    // tables of one half of the filter sweep under root: a level-2 line of eight entries pointing to leaf
    // tables with PA[13:12] of 0, 1, 2, 3, 0, 1, 2, 3, and in each leaf table one line in each of the
    // half's cache sets; the upper lines lie in cache sets of the other half. The targets come in the
    // order of the fills, leaf tables 0, 4, 1, 5, then 2, 6, 3, 7, and each table's lines in set order.
    function automatic target_list_t sweep_targets(int half, bit [31:0] root);
      target_list_t targets;
      target_t target;
      bit [31:0] level1_page;
      bit [31:0] level2_page;
      bit [31:0] leaf_pages[8];
      int order[8];
      bit [35:0] vpn;
      bit [63:0] value;
      bit [8:0] index;
      int other;
      order = '{0, 4, 1, 5, 2, 6, 3, 7};
      other = 32 * (1 - half);
      level1_page = new_page();
      level2_page = new_page();
      for (int p = 0; p < 8; p++)
        leaf_pages[p] = page_with_low(2'(p % 4));
      vpn = {6'(other + 3), 3'd0, 6'(other + 17), 3'd0, 6'(other + 29), 3'd0, 9'd0};
      index = level_index(vpn, 0);
      model.init_line(line_address(root, index), with_entry(line_or_blank(line_address(root, index)), index[2:0],
                                                             make_entry(1'b1, 4'(rng64()), level1_page)));
      index = level_index(vpn, 1);
      model.init_line(line_address(level1_page, index), with_entry(blank_line(), index[2:0],
                                                                   make_entry(1'b1, 4'(rng64()), level2_page)));
      for (int p = 0; p < 8; p++) begin
        index = level_index({vpn[35:12], 3'(p), 9'd0}, 2);
        model.init_line(line_address(level2_page, index), with_entry(line_or_blank(line_address(level2_page, index)),
                                                                     index[2:0], make_entry(1'b1, 4'(rng64()), leaf_pages[p])));
      end
      for (int step = 0; step < 8; step++)
        for (int set = 32 * half; set < 32 * half + 32; set++) begin
          value = rng64();
          target.context_id = 4'd12;
          target.vpn = {vpn[35:12], 3'(order[step]), 6'(set), 3'(set % 8)};
          target.permissions = value[3:0] | 4'b0001;
          index = level_index(target.vpn, 3);
          model.init_line(line_address(leaf_pages[order[step]], index),
                          with_entry(blank_line(), index[2:0], make_entry(1'b1, target.permissions, value[63:32])));
          targets.push_back(target);
        end
      page_linked[level1_page] = 1'b1;
      page_linked[level2_page] = 1'b1;
      foreach (leaf_pages[p])
        page_linked[leaf_pages[p]] = 1'b1;
      return targets;
    endfunction

    // every filter entry is cleared when the cache way of its line is refilled. In each half of the cache
    // sets, fills of the groups of leaf tables (0, 4, 1, 5), (2, 6, 3, 7) and (0, 4, 1, 5) again, one
    // line per set at a time, replace the four lines of every set, which clears both ways of each of its
    // filter sets over the sweep. The replaced lines are then snooped: a filter entry left valid would hit
    // and clear the cache way that now holds a new line, so the new lines must all still be cached.
    task automatic filter_clear_test();
      bit [31:0] root;
      target_list_t all;
      target_list_t groups[3];
      set_knobs(0, 100, 100, 6, 12);
      root = new_page();
      set_root(4'd12, root);
      page_linked[root] = 1'b1;
      for (int half = 0; half < 2; half++) begin
        all = sweep_targets(half, root);
        groups[0] = all[0:127];
        groups[1] = all[128:255];
        groups[2] = groups[0];

        // upper lines first, then each group one line per set at a time
        push_target(groups[0][0]);
        wait_quiet(5000, 4);
        for (int group = 0; group < 3; group++) begin
          for (int step = 0; step < 4; step++)
            walk_quarter(groups[group], step);
          walk_until_cached(groups[group], $sformatf("filter sweep half %0d group %0d", half, group));
          if (group > 0) begin
            foreach (groups[group - 1][i])
              snoop_only(line_of(groups[group - 1][i], 3));
            wait_snoops();
            check_still_cached(groups[group], $sformatf("filter sweep half %0d group %0d", half, group));
          end
        end
      end
    endtask

    task automatic walk_quarter(target_list_t targets, int step);
      for (int set = 0; set < 32; set++) begin
        push_target(targets[32 * step + set]);
        tick(8);
      end
      wait_quiet(10000, 4);
    endtask

    // a store to the line that the second walk waits on, placed in every cycle of the window from
    // before the walk is allocated to after its wake, and again around the timeout of the install. The
    // store cancels the install, so the walks read the line again, and no reply offered from the ack
    // on may use the old line.
    task automatic awaited_store_round(int level, bit follows, int offset, int stream_end);
      open_window(4'd12, 36'(rng64()), level, follows, 1'b1);
      run_stream_window(level, $sformatf("store to the awaited line, S3 at %0d", cycle + 14 + offset), stream_end,
                        offset - 4, level);
    endtask

    // both walks of a level-0 window restarted by a root write of the value already held, 14 cycles
    // after the release, and a store to their level-0 line with S1 from before to after the reload
    task automatic reload_store_round(int offset);
      realtime start;
      longint abort_at;
      open_window(4'd12, 36'(rng64()), 0, 1'b1, 1'b1);
      start = apb_start_after($realtime + 44.0 * period_ns);
      abort_at = root_abort_cycle(start);
      fork
        begin
          #(start - $realtime - pclk_period_ns / 2.0);
          set_root(case_context, model.root_now(case_context));
        end
        begin
          while (cycle < abort_at - 28)
            tick();
          run_stream_window(0, $sformatf("root write aborts at %0d, store S1 at %0d", abort_at, abort_at + offset), 30,
                            12 + offset, 0);
        end
      join
    endtask

    task automatic awaited_store_test();
      set_knobs(0, 100, 100, 6, 12);
      for (int level = 0; level < 2; level++)
        for (int offset = 0; offset <= 30; offset++)
          for (int follows = 0; follows < 2; follows++)
            awaited_store_round(level, follows[0], offset, STREAM_END);
      for (int level = 0; level < 2; level++)
        for (int offset = 29; offset <= 39; offset++)
          for (int follows = 0; follows < 2; follows++)
            awaited_store_round(level, follows[0], offset, TIMEOUT_STREAM_END);
      for (int offset = -2; offset <= 12; offset++)
        reload_store_round(offset);
    endtask

    task automatic snoop_test();
      setup_roots();
      filter_clear_test();
      snoop_hit_test();
      lookup_race_test();
      fill_race_test();
      discard_test();
      victim_race_test();
      replaced_line_test();
      follower_install_test();
      deep_follower_test();
      follower_progress_test();
      replaced_way_hit_test();
      filter_window_test();
      same_line_test();
      long_merge_test(1'b1);
      long_merge_test(1'b0);
      awaited_store_test();

      // stores to lines in use at a high rate, with back-pressure
      build_pool(150, 0, 14);
      set_knobs(10, 80, 80, 4, 40);
      random_traffic(4000, 30, 8);
      wait_quiet();
    endtask

    // a snoop aborts only the walks that it matches. A walker keeps the
    // consumed-line records of its last walk until its next walk consumes those levels again. Walks B on
    // walker slots freed in turn wait at level L for a held line while snoops reach a line sharing PA[21:6]
    // with every line that any earlier walk of this case consumed: B must not be aborted, so each of its
    // lines is read once. Then, from level 1 on, B is walked again with its upper lines cached and its
    // level-L line held, and a snoop sharing PA[21:6] with its own line of level L-1 must abort it, so the
    // held line is read twice.
    task automatic abort_rule_test();
      target_t walk;
      line_addr_t lines[$];
      line_addr_t history[$];
      bit hosted[int];
      int earlier[4];
      int level;
      int index;
      set_knobs(0, 100, 100, 6, 12);
      for (int k = 0; k < walkers; k++)
        history.push_back({32'd0, 6'(k)});
      index = 0;
      while (hosted.size() < walkers && index < 2 * walkers) begin
        level = index % 4;
        park_walkers(first_unhosted(hosted));
        walk = fresh_target(4'd7, history);
        void'(model.path_lines(walk.context_id, walk.vpn, lines));
        foreach (lines[k])
          snoop_only(lines[k]);
        wait_snoops();
        foreach (lines[k])
          earlier[k] = reads_of(lines[k]);
        hold_line(lines[level]);
        push_target(walk);
        wait_read_of(lines[level], earlier[level]);
        hosted[walker_reading(lines[level])] = 1'b1;
        tick(4);
        foreach (history[i])
          snoop_only({~history[i][37:16], history[i][15:0]});
        wait_snoops();
        tick(4);
        release_line(lines[level], cycle);
        wait_quiet(5000, 2);
        foreach (lines[k])
          if (reads_of(lines[k]) != earlier[k] + 1)
            fail($sformatf("abort rule, case %0d: level-%0d line %010h of a walk held at level %0d read %0d times around snoops to lines only earlier walks consumed, expected once",
                           index, k, lines[k], level, reads_of(lines[k]) - earlier[k]));
        if (level > 0)
          partial_abort_check(walk, lines, level, index);
        foreach (lines[k])
          history.push_back(lines[k]);
        release_parked();
        index++;
      end
      if (hosted.size() < walkers)
        fail($sformatf("abort rule: walks held on only %0d of %0d walker slots after %0d cases", hosted.size(), walkers, index));
      note($sformatf("abort rule: %0d cases", index));
    endtask

    // parking this many walks puts the next walk on about that walker index
    function automatic int first_unhosted(bit hosted[int]);
      for (int w = 0; w < walkers; w++)
        if (!hosted.exists(w))
          return w;
      return 0;
    endfunction

    // the walker index of the outstanding read of a line
    function automatic int walker_reading(line_addr_t address);
      foreach (reads[i])
        if (reads[i].address == address)
          return int'(reads[i].id[5:0]);
      return -1;
    endfunction

    // a target of four levels none of whose lines shares PA[21:6] with a line of the list
    function automatic target_t fresh_target(bit [3:0] context_id, line_addr_t avoid[$]);
      target_t target;
      line_addr_t lines[$];
      bit clash;
      do begin
        target = make_target(context_id, 36'(rng64()));
        void'(model.path_lines(target.context_id, target.vpn, lines));
        clash = lines.size() != 4;
        foreach (lines[k])
          foreach (avoid[i])
            if (lines[k][15:0] == avoid[i][15:0])
              clash = 1'b1;
      end while (clash);
      return target;
    endfunction

    task automatic partial_abort_check(target_t target, line_addr_t lines[$], int level, int index);
      int earlier;
      snoop_only(lines[level]);
      wait_snoops();
      earlier = reads_of(lines[level]);
      hold_line(lines[level]);
      push_target(target);
      wait_read_of(lines[level], earlier);
      tick(4);
      snoop_only({~lines[level - 1][37:16], lines[level - 1][15:0]});
      wait_snoops();
      tick(4);
      release_line(lines[level], cycle);
      wait_quiet(5000, 2);
      if (reads_of(lines[level]) != earlier + 2)
        fail($sformatf("abort rule, case %0d: a snoop sharing PA[21:6] with the consumed level-%0d line left the held level-%0d line %010h read %0d times, expected twice",
                       index, level - 1, level, lines[level], reads_of(lines[level]) - earlier));
    endtask

    // the cycle count that the first clk edge after time t samples
    function automatic longint edge_after(realtime t);
      return longint'($floor((t - period_ns / 2.0) / period_ns)) + 1;
    endfunction

    // the first pclk falling edge from time t on at which an APB access can start, such that the pclk
    // edge that passes its request to the core lies clear of the clk edges
    function automatic realtime apb_start_after(realtime t);
      realtime start;
      real phase;
      bit found;
      start = pclk_period_ns * ($ceil(t / pclk_period_ns - 0.75) + 0.75);
      found = 1'b0;
      while (!found) begin
        phase = (start + APB_LAUNCH_NS - period_ns / 2.0) / period_ns;
        phase = phase - $floor(phase);
        found = phase > 0.15 && phase < 0.85;
        if (!found)
          start += pclk_period_ns;
      end
      return start;
    endfunction

    function automatic longint root_abort_cycle(realtime start);
      return edge_after(start + APB_LAUNCH_NS) + ROOT_ABORT_EDGES;
    endfunction

    // a root write of the window's context whose aborts fall at cycle case_release + offset
    task automatic window_root_write(int level, int offset, bit [31:0] root);
      realtime start;
      longint abort_at;
      start = apb_start_after($realtime + real'(offset + 30) * period_ns);
      abort_at = root_abort_cycle(start);
      fork
        begin
          #(start - $realtime - pclk_period_ns / 2.0);
          set_root(case_context, root);
        end
        begin
          while (cycle < abort_at - offset - 14)
            tick();
          run_stream_window(level, $sformatf("root write aborts at %0d", abort_at), STREAM_END);
        end
      join
    endtask

    // an abort in every cycle of a window, from before the second miss is taken to after the wake: a
    // store to the level-0 line that both walks of a level-1 window consumed, or a root write of their
    // context that points to new tables. Reads may repeat, and the replies are checked against the
    // tables of their time.
    task automatic window_abort_round(bit root_write, int level, bit follows, int offset);
      bit [31:0] root;
      open_window(4'd12, 36'(rng64()), level, follows, 1'b1);
      if (root_write) begin
        root = new_page();
        map_from(root, case_leader.vpn, 32'(rng64()), case_leader.permissions);
        map_from(root, case_second.vpn, 32'(rng64()), case_second.permissions);
        page_linked[root] = 1'b1;
        window_root_write(level, offset, root);
      end else
        run_stream_window(level, $sformatf("store to the level-0 line, S3 at %0d", cycle + 14 + offset), STREAM_END,
                          offset - 4, 0);
    endtask

    task automatic window_abort_test();
      set_knobs(0, 100, 100, 6, 12);
      for (int offset = 0; offset <= 30; offset++)
        for (int follows = 0; follows < 2; follows++) begin
          window_abort_round(1'b0, 1, follows[0], offset);
          window_abort_round(1'b1, 0, follows[0], offset);
          window_abort_round(1'b1, 1, follows[0], offset);
        end
    endtask

    // abort run
    task automatic abort_test();
      target_t set_targets[$];
      target_t vpn_zero[$];
      target_t cached[$];
      line_addr_t lines[$];
      line_addr_t leaves[$];
      int leaf_reads[8];
      bit [35:0] base;
      bit [31:0] root;
      setup_roots();
      abort_rule_test();
      window_abort_test();

      // eight walks with leaf lines in one cache set, aborted again and again with their reads out
      base = {6'd3, 9'd99, 9'd0, 9'd0};
      for (int k = 0; k < 8; k++)
        set_targets.push_back(make_target(4'd4, {base[35:18], 9'(128 + k), 6'd21, 3'(k)}));
      set_knobs(0, 100, 100, 6, 16);
      foreach (set_targets[i])
        push_target(set_targets[i]);
      wait_quiet();
      foreach (set_targets[i]) begin
        void'(model.path_lines(4'd4, set_targets[i].vpn, lines));
        leaves.push_back(lines[3]);
      end
      for (int round = 0; round < 24; round++) begin
        foreach (leaves[i])
          store(leaves[i], model.line_now(leaves[i]));
        wait_snoops();
        foreach (leaves[i]) begin
          hold_line(leaves[i]);
          leaf_reads[i] = reads_of(leaves[i]);
        end
        foreach (set_targets[i])
          push_target(set_targets[i]);
        foreach (leaves[i])
          wait_read_of(leaves[i], leaf_reads[i]);
        tick(round % 5);
        if (round % 3 == 2)
          store_changed(4'd4, set_targets[round % 8].vpn, 3);
        else
          store(lines[2], model.line_now(lines[2]));
        wait_snoops();
        tick(round % 7);
        foreach (leaves[i])
          release_line(leaves[i], cycle + (i % 4));
        wait_quiet(8000, 4);
      end

      // a full workload afterwards
      build_pool(200, 0, 14);
      foreach (set_targets[i])
        pool.push_back(set_targets[i]);
      set_knobs(0, 100, 100, 10, 40);
      random_traffic(5000, 5, 1);
      wait_quiet();

      // the set still caches: no way was left reserved by a discarded beat
      for (int k = 0; k < 4; k++)
        cached.push_back(set_targets[2 * k]);
      if (paths_fit(cached))
        check_cached(cached, "cache set after repeated aborts");

      // VA 0 and the first 16 MB, every table in a 16 KB-aligned frame
      root = new_page(4);
      set_root(4'd14, root);
      page_linked[root] = 1'b1;
      vpn_zero.push_back(make_target(4'd14, 36'd0, 4));
      for (int k = 1; k < 40; k++)
        vpn_zero.push_back(make_target(4'd14, {24'd0, 3'(k % 8), 9'(k % 3 == 0 ? rng64() : 64'(k % 8))}, 4));
      set_knobs(0, 100, 100, 10, 30);
      for (int round = 0; round < 3; round++) begin
        push_target(vpn_zero[0]);
        wait_quiet();
        foreach (vpn_zero[i])
          push_target(vpn_zero[rng_below(vpn_zero.size())]);
        wait_quiet();
      end
    endtask

    // reset run
    task automatic first_cycle_after_core_reset();
      longint accepted;
      longint acked;
      longint released;
      bit [31:0] data;
      bit slverr;
      accepted = misses_accepted;
      acked = snoops_accepted;
      released = reset_release_cycle;
      fork
        begin
          apb_access(1'b0, REG_CTRL, 32'd0, data, slverr);
          if (slverr)
            fail("APB access in the first pclk cycle after the core reset ended with pslverr");
          else if (data[0] == 1'b0)
            note("CTRL.ENABLE is 0 after the core reset");
        end
        begin
          tick(6);
          if (misses_accepted == accepted)
            fail($sformatf("miss presented through the core reset not accepted within 6 cycles of its end (%0d)", released));
          if (snoops_accepted == acked)
            fail($sformatf("snoop presented through the core reset not accepted within 6 cycles of its end (%0d)", released));
        end
      join
    endtask

    task automatic core_reset_round(int round);
      bit [31:0] data;
      bit slverr;
      line_addr_t old_lines[$];
      target_t first;
      bit [35:0] vpn;

      // traffic with reads and snoops outstanding
      set_knobs(0, 80, 80, 40, 90);
      fork
        random_traffic(300, 20, 1);
      join_none
      tick(150 + 37 * round);
      // every walker with a read out, as far as the traffic gets there
      for (int k = 0; k < 2000 && reads.size() < walkers - 2; k++)
        tick();
      note($sformatf("core reset with %0d reads and %0d misses outstanding", reads.size(), model.outstanding.size()));
      disable fork;
      snoop_queue.delete();
      for (int k = 0; k < 4; k++)
        snoop_only(random_data_line());
      while (snoop_queue.size() > 0)
        tick();
      // an AR presented at the reset and held through it by arready low
      arready_pct = 0;
      for (int k = 0; k < 40 && m_axi_arvalid !== 1'b1; k++)
        tick();
      tick(round % 3);
      if (m_axi_arvalid === 1'b1)
        ar_held_resets++;

      // beats of the reads made before the reset come back only once new walks wait for their own
      old_lines.delete();
      foreach (reads[i]) begin
        old_lines.push_back(reads[i].address);
        hold_line(reads[i].address);
      end

      // a miss for context 15, whose root is the reset value, and a snoop stay presented through the reset
      core_reset_assert();
      miss_queue.delete();
      snoop_queue.delete();
      misses_pushed = misses_accepted + (miss_valid ? 1 : 0);
      vpn = 36'(rng64());
      first = make_target(4'd15, vpn);
      snoop_queue.delete();
      push_target(first);
      snoop_only(random_data_line());
      tick(30);
      apb_access(1'b0, REG_ROOT + 12'd4, 32'd0, data, slverr);
      if (!slverr || data != 32'd0)
        fail($sformatf("APB read during a core reset: pslverr %0d data %08h, expected 1 and 0", slverr, data));
      apb_access(1'b1, REG_ROOT + 12'd8, 32'h1234_5678, data, slverr);
      if (!slverr)
        fail("APB write during a core reset without pslverr");
      while (cycle < reset_assert_cycle + 200)
        tick();
      core_reset_release();
      first_cycle_after_core_reset();
      arready_pct = 80;

      tick(40);
      apb_read(REG_CTRL, data);
      if (!data[0])
        set_ctrl(1'b1, 4'b0011, 3'b000);
      apb_expect(REG_ROOT + 12'd8, 32'd0, 32'hffff_ffff, "ROOT[2] after a write during core reset");
      for (int c = 0; c < 15; c++)
        set_root(4'(c), pool_root[c]);
      set_knobs(0, 100, 100, 10, 40);
      fork
        begin
          tick(60 + 10 * round);
          foreach (old_lines[i])
            release_line(old_lines[i], cycle);
        end
      join_none
      random_traffic(300, 10, 1);
      wait_quiet();
    endtask

    // a core reset of three cycles placed over the core side of a pending access, from before the
    // request reaches the core to after its acknowledge has left
    task automatic short_reset_during_access();
      bit [31:0] data;
      bit slverr;
      bit [31:0] old_root;
      wait_quiet();
      for (int delay = 0; delay < 12; delay++) begin
        old_root = new_page();
        set_root(4'd1, old_root);
        fork
          apb_access(1'b0, REG_ROOT + 12'd4, 32'd0, data, slverr);
          begin
            @(posedge apb_penable);
            @(posedge pclk);
            tick(delay);
            core_reset(3);
          end
        join
        if (slverr ? data != 32'd0 : (data != old_root && data != 32'd0))
          fail($sformatf("read of ROOT[1] over a short core reset (delay %0d): pslverr %0d data %08h, root was %08h",
                         delay, slverr, data, old_root));
        while (core_in_reset)
          tick();
        tick(20);
        apb_expect(REG_ROOT + 12'd4, 32'd0, 32'hffff_ffff, "ROOT[1] after a short core reset");
      end
      set_ctrl(1'b1, 4'b0011, 3'b000);
      for (int c = 0; c < 15; c++)
        set_root(4'(c), pool_root[c]);
    endtask

    // a snoop and a miss offered in the cycle in which rst_n falls, before_fraction of a period ahead of the
    // edge E1 at which the readies are already low; both are offered until taken after the reset
    task automatic offer_at_reset_fall_round(real before_fraction, int low_cycles);
      string what;
      wait_quiet(5000, 4);
      snoop_only(random_data_line());
      push_target(make_target(4'd15, 36'(rng64())));
      @(posedge clk);
      #(clk_period_seen * (1.0 - before_fraction));
      if (snp_valid !== 1'b1 || miss_valid !== 1'b1)
        fail($sformatf("snoop or miss not offered in the cycle of the core reset (snp_valid %b miss_valid %b)",
                       snp_valid, miss_valid));
      watched_snoop = snp_data[47:40];
      watched_tag = miss_data[63:44];
      watched_snoop_taken.delete();
      watched_snoop_acks.delete();
      watched_miss_taken.delete();
      watched_replies.delete();
      watch_on = 1'b1;
      core_reset_fall();
      #(low_cycles * clk_period_seen);
      core_reset_rise();
      wait_quiet(5000, 8);
      watch_on = 1'b0;

      what = $sformatf("rst_n fell %0.0f ps before E1 at %0d, low %0d cycles, released at %0d",
                       1000.0 * before_fraction * clk_period_seen, reset_assert_cycle, low_cycles, reset_release_cycle);
      if (watched_snoop_taken.size() != 1 || watched_snoop_taken[0] < reset_release_cycle)
        fail($sformatf("snoop id %02h offered as rst_n fell taken %0d times, first at %0d (%s)", watched_snoop,
                       watched_snoop_taken.size(), watched_snoop_taken.size() > 0 ? watched_snoop_taken[0] : -1, what));
      foreach (watched_snoop_acks[i])
        if (watched_snoop_taken.size() == 0 || watched_snoop_acks[i] < watched_snoop_taken[0])
          fail($sformatf("snoop id %02h acked at %0d before it was taken after the reset (%s)", watched_snoop,
                         watched_snoop_acks[i], what));
      if (watched_snoop_acks.size() != 1)
        fail($sformatf("snoop id %02h offered as rst_n fell acked %0d times (%s)", watched_snoop,
                       watched_snoop_acks.size(), what));
      if (watched_miss_taken.size() != 1 || watched_miss_taken[0] < reset_release_cycle)
        fail($sformatf("miss tag %05h offered as rst_n fell taken %0d times, first at %0d (%s)", watched_tag,
                       watched_miss_taken.size(), watched_miss_taken.size() > 0 ? watched_miss_taken[0] : -1, what));
      foreach (watched_replies[i])
        if (watched_miss_taken.size() == 0 || watched_replies[i] <= watched_miss_taken[0])
          fail($sformatf("reply to miss tag %05h at %0d before the miss was taken after the reset (%s)", watched_tag,
                         watched_replies[i], what));
      if (watched_replies.size() != 1)
        fail($sformatf("miss tag %05h offered as rst_n fell got %0d replies (%s)", watched_tag,
                       watched_replies.size(), what));
    endtask

    // points of the cycle from 1 ps to 900 ps before E1 at 1 ns, kept off the clk edges
    task automatic offer_at_reset_fall_test();
      real points[10] = '{0.001, 0.01, 0.05, 0.15, 0.3, 0.45, 0.55, 0.7, 0.8, 0.9};
      int lengths[3] = '{2, 5, 10};
      set_knobs(0, 100, 100, 10, 30);
      foreach (lengths[k])
        foreach (points[i])
          offer_at_reset_fall_round(points[i], lengths[k]);
      for (int c = 0; c < 15; c++)
        set_root(4'(c), pool_root[c]);
    endtask

    // a read of ROOT[1] across a core reset of 2 clk cycles, whose start is swept in 250 ps steps from
    // the rise of apb_penable to 55 ns after the first pclk edge of the access phase, past the access's
    // end. The 1 ps offset keeps rst_n off the pclk edges, and off the clk edges at the sign-off periods.
    task automatic root_read_across_short_reset();
      bit [31:0] data;
      bit slverr;
      bit [31:0] root;
      int pending;
      int pending_errors;
      wait_quiet();
      pending = 0;
      pending_errors = 0;
      for (int step = 0; step <= 240; step++) begin
        root = new_page();
        set_root(4'd1, root);
        fork
          begin
            apb_access(1'b0, REG_ROOT + 12'd4, 32'd0, data, slverr);
            read_end_time = $realtime - pclk_period_ns / 2.0;
          end
          begin
            @(posedge apb_penable);
            #(0.25 * step + 0.001);
            reset_fall_time = $realtime;
            core_reset_fall();
            #(2.0 * clk_period_seen);
            core_reset_rise();
          end
          begin
            @(posedge apb_penable);
            @(posedge pclk);
            access_edge_time = $realtime;
          end
        join

        // The core answers within a few clk cycles of the pclk edge that passes the request to it, which
        // is the first or, in Verilator runs, the second edge of the access phase. A reset that starts two
        // pclk periods after the first edge therefore finds the acknowledge sent, and the read must end
        // normally. A reset before then may also let the read be carried out after it, from the reset value.
        if (slverr ? data != 32'd0
                   : data != root && !(data == 32'd0 && reset_fall_time < access_edge_time + 2.0 * pclk_period_ns))
          fail($sformatf("read of ROOT[1] across a 2-cycle core reset starting %0.3f ns after the first access edge: pslverr %0d data %08h, root was %08h",
                         reset_fall_time - access_edge_time, slverr, data, root));
        else if (reset_fall_time >= access_edge_time + 2.0 * pclk_period_ns && (slverr || data != root))
          fail($sformatf("read of ROOT[1] across a 2-cycle core reset starting %0.3f ns after the first access edge, with the access ending at %0.3f ns: pslverr %0d data %08h, expected a normal end with %08h",
                         reset_fall_time - access_edge_time, read_end_time - access_edge_time, slverr, data, root));
        if (reset_fall_time < read_end_time) begin
          pending++;
          if (slverr)
            pending_errors++;
        end
        while (core_in_reset)
          tick();
        tick(20);
      end
      note($sformatf("%0d of 241 reads were pending as the core reset started, %0d of them ended with pslverr",
                     pending, pending_errors));
      set_ctrl(1'b1, 4'b0011, 3'b000);
      for (int c = 0; c < 15; c++)
        set_root(4'(c), pool_root[c]);
    endtask

    // with test_mode high the APB domain leaves reset as presetn rises, so a core reset that starts 12 ns
    // later finds the APB domain out of reset and keeps an offered AR; through the synchronizer the APB
    // domain would still be in reset and the AR would be withdrawn
    task automatic reset_bypass_test();
      target_t target;
      wait_quiet();
      test_mode = 1'b1;
      arready_pct = 0;
      target = make_target(4'd3, 36'(rng64()));
      push_target(target);
      while (m_axi_arvalid !== 1'b1)
        tick();
      tick(3);
      @(negedge pclk);
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
      #12;
      core_reset_assert();
      tick(4);
      core_reset_release();
      tick(4);
      if (m_axi_arvalid !== 1'b1)
        fail("test_mode high: an AR was withdrawn by a core reset that started 12 ns after presetn rose");
      test_mode = 1'b0;
      arready_pct = 100;
      while (core_in_reset)
        tick();
      for (int c = 0; c < 15; c++)
        set_root(4'(c), pool_root[c]);
    endtask

    // a core reset while the second walk of a level-0 window waits for the install of the line, with
    // the leader's miss presented through the reset, so that it is taken in the first cycle after it.
    // The reset clears walks, cache and install buffer, so the new walk reads the line once.
    task automatic parked_reset_round(int offset);
      bit [31:0] data;
      int earlier;
      open_window(4'd15, {6'(rng_range(1, 15)), 30'(rng64())}, 0, offset[1], 1'b0);
      tick(12);
      release_window(0, $sformatf("core reset at %0d", offset + 1));
      while (cycle < case_release + 19)
        tick();
      push_target(case_second);
      while (cycle < case_release + offset)
        tick();

      // no new misses in reset, and the beat of the leader's read is dropped after it. A read offered
      // before the reset is taken in it, so the reads are counted from the release.
      pressure_on = 1'b0;
      core_reset_assert();
      miss_queue.delete();
      snoop_queue.delete();
      misses_pushed = misses_accepted + (miss_valid ? 1 : 0);
      release_line(case_lines[1], cycle);
      push_target(case_leader);
      snoop_only(random_data_line());
      tick(30);
      core_reset_release();
      earlier = reads_of(case_lines[0]);
      first_cycle_after_core_reset();

      tick(40);
      apb_read(REG_CTRL, data);
      if (!data[0])
        set_ctrl(1'b1, 4'b0011, 3'b000);
      for (int c = 0; c < 15; c++)
        set_root(4'(c), pool_root[c]);
      wait_quiet(5000, 10);
      if (reads_of(case_lines[0]) != earlier + 1)
        fail($sformatf("core reset %0d cycles into a window: line %010h read %0d times by the first walk after it, expected once",
                       offset + 1, case_lines[0], reads_of(case_lines[0]) - earlier));
    endtask

    task automatic parked_reset_test();
      pressure_lines();
      set_knobs(0, 100, 100, 6, 12);
      for (int offset = 27; offset <= 37; offset += 2)
        parked_reset_round(offset);
    endtask

    task automatic reset_test();
      bit [31:0] data;
      bit slverr;
      longint replies_before;
      setup_roots();
      for (int c = 0; c < 16; c++)
        pool_root[c] = model.root_now(4'(c));
      build_pool(200, 0, 14);
      for (int round = 0; round < 5; round++)
        core_reset_round(round);
      if (ar_held_resets < 3)
        fail($sformatf("an AR was presented at only %0d of 5 core resets", ar_held_resets));

      // APB reset alone, in mid-traffic and in mid-access
      set_knobs(0, 90, 90, 10, 40);
      replies_before = replies;
      fork
        random_traffic(600, 10, 1);
        begin
          tick(200);
          fork
            apb_access(1'b1, REG_ROOT + 12'd12, pool_root[3], data, slverr);
          join_none
          @(posedge pclk);
          @(posedge pclk);
          #(pclk_period_ns * 0.3);
          presetn = 1'b0;
          disable fork;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          repeat (5) @(posedge pclk);
          #(pclk_period_ns * 0.4);
          presetn = 1'b1;
          apb_expect(REG_ROOT + 12'd12, pool_root[3], 32'hffff_ffff, "ROOT[3] in the first access after the APB reset");
          apb_expect(REG_ROOT + 12'd20, pool_root[5], 32'hffff_ffff, "ROOT[5] after the APB reset");
        end
      join
      wait_quiet();
      if (replies == replies_before)
        fail("no replies around the APB reset");

      // an access pending when the core reset starts still ends
      fork
        apb_access(1'b0, REG_ROOT + 12'd4, 32'd0, data, slverr);
        begin
          @(posedge pclk);
          @(posedge pclk);
          core_reset(60);
        end
      join
      tick(20);
      apb_read(REG_CTRL, data);
      if (!data[0])
        set_ctrl(1'b1, 4'b0011, 3'b000);
      for (int c = 0; c < 15; c++)
        set_root(4'(c), pool_root[c]);
      set_knobs(0, 100, 100, 10, 40);
      random_traffic(200, 10, 0);
      wait_quiet();
      short_reset_during_access();
      offer_at_reset_fall_test();
      root_read_across_short_reset();
      reset_bypass_test();
      random_traffic(200, 10, 0);
      wait_quiet();
      parked_reset_test();
    endtask

    // memory test runs
    task automatic run_bist(bit [8:0] expected_fail);
      bit [31:0] data;
      int polls;
      wait_quiet();
      set_ctrl(1'b0, 4'b0011, 3'b000);
      apb_expect(REG_STATUS, 32'h1, 32'h3, "STATUS before BIST");
      snoop_ready_low = -1;
      apb_write(REG_BIST_CTRL, 32'h1);
      apb_read(REG_STATUS, data);
      if (!data[1])
        fail($sformatf("STATUS %08h: BIST_BUSY not set after the start", data));
      if (data[2])
        fail($sformatf("STATUS %08h: BIST_DONE still set after the start", data));
      snoop_only(random_data_line());
      for (int k = 0; k < 600; k++) begin
        tick();
        if (snp_ready === 1'b1 || miss_ready === 1'b1)
          fail("snp_ready or miss_ready high while BIST runs");
      end
      polls = 0;
      do begin
        apb_read(REG_STATUS, data);
        polls++;
      end while (data[1] && polls < 2000);
      if (!data[2])
        fail($sformatf("STATUS %08h: BIST_DONE not set at the end", data));
      if (data[3] != (expected_fail != 9'd0))
        fail($sformatf("STATUS %08h: BIST_FAIL %0d, expected %0d", data, data[3], expected_fail != 9'd0));
      apb_expect(REG_BIST_RESULT, 32'(expected_fail), 32'h1ff, "BIST_RESULT");
      // snp_ready is low for the whole March C- run of ten passes over 256 addresses
      if (snoop_ready_low < 2560 || snoop_ready_low > 2600)
        fail($sformatf("snp_ready low for %0d cycles over the BIST run, expected 2560 to 2600", snoop_ready_low));
      wait_snoops();
      set_ctrl(1'b1, 4'b0011, 3'b000);
    endtask

    task automatic bist_test();
      target_t targets[$];
      setup_roots();
      for (int k = 0; k < 24; k++)
        targets.push_back(make_target(4'(k % 15), 36'(rng64())));
      set_knobs(0, 100, 100, 6, 20);
      foreach (targets[i]) begin
        push_target(targets[i]);
        push_miss(targets[i].context_id, vpn_near(targets[i].vpn, 3), 4'd1);
      end
      wait_quiet();
      run_bist(9'd0);
      // every valid flip-flop was cleared, so the walks read the tables again
      foreach (targets[i]) begin
        push_target(targets[i]);
        push_miss(targets[i].context_id, vpn_near(targets[i].vpn, 3), 4'd1);
      end
      wait_quiet();
      run_bist(9'd0);
      pool = targets;
      random_traffic(300, 10, 1);
      wait_quiet();
    endtask

    function automatic bit [8:0] stuck_mask(string macro);
      case (macro)
        "fakeram_256x128": return 9'h00f;
        "fakeram7_64x256": return 9'h010;
        "fakeram7_256x34": return 9'h060;
        "fakeram_256x64": return 9'h180;
        default: return 9'h000;
      endcase
    endfunction

    task automatic bist_fault_test();
      string macro;
      bit [8:0] expected;
      macro = "";
      void'($value$plusargs("sram_stuck=%s", macro));
      expected = stuck_mask(macro);
      if (macro != "" && expected == 9'h000)
        fail($sformatf("unknown macro %s", macro));
      note($sformatf("stuck bit planted in '%s', BIST_RESULT expected %03h", macro, expected));
      run_bist(expected);
    endtask

    // workload run
    // groups of four misses share one leaf line, and consecutive groups use distinct leaf lines
    // under four cached L2 lines. Cache hits are not seen at the ports, so the lines figure is
    // the reference model's count of the lines that each group's walk had to consume (one per
    // level walked), taken when the group's first reply is accepted in the window.
    task automatic workload_test();
      bit [35:0] vpn;
      target_t target;
      longint start;
      longint stop;
      int window;
      int group;
      setup_roots();
      window = 4000;
      for (int table_number = 0; table_number < 32; table_number++)
        for (int line = 6; line < 64; line++)
          for (int k = 0; k < 8; k++)
            map(4'd0, {9'd0, 9'd8, 9'(16 + table_number), 6'(line), 3'(k)}, 32'(rng64()), 4'hf);

      // upper levels into the cache
      set_knobs(0, 100, 100, 20, 40);
      for (int table_number = 0; table_number < 32; table_number += 8) begin
        push_miss(4'd0, {9'd0, 9'd8, 9'(16 + table_number), 6'd6, 3'd0}, 4'd1);
        wait_quiet(5000, 40);
      end

      group = 0;
      fork
        begin
          while (misses_accepted < 1000)
            tick();
          start = cycle;
          in_window = 1'b1;
          tick(window);
          in_window = 1'b0;
          stop = cycle;
        end
      join_none
      for (int n = 0; n < (window / 4) + 600; n++) begin
        vpn = {9'd0, 9'd8, 9'(16 + n % 32), 6'(6 + (n / 32) % 58), 3'd0};
        for (int k = 0; k < 4; k++) begin
          while (miss_queue.size() > 8)
            tick();
          push_miss(4'd0, {vpn[35:3], 3'(rng64())}, 4'(rng64()) & 4'b0111, group);
        end
        group++;
      end
      wait_quiet(40000, 10);
      while (in_window)
        tick();
      $display("FIGURE misses_per_kcycle %0d", window_misses * 1000 / (stop - start));
      $display("FIGURE lines_per_kcycle %0d", window_lines * 1000 / (stop - start));
      $display("FIGURE replies_per_kcycle %0d", window_replies * 1000 / (stop - start));
      $display("workload: window %0d cycles from cycle %0d, %0d misses, %0d replies, %0d lines, %0d beats",
               stop - start, start, window_misses, window_replies, window_lines, window_beats);
    endtask

    // power virus run
    // the figures are shares of the window's cycles: misses, snoops and beats taken, and the bits that change
    // between successive beats; the walkers' and macros' shares are measured at their pins by the virus probe
    function automatic void virus_figure(string name, longint count, longint total, real low, real high = 1.0);
      real value;
      value = (total > 0) ? real'(count) / real'(total) : 0.0;
      $display("FIGURE virus_%s %0.3f", name, value);
      if (value < low || value > high)
        fail($sformatf("virus figure %s %0.3f outside %0.3f..%0.3f", name, value, low, high));
    endfunction

    task automatic virus_test();
      target_t recent[$];
      target_t target;
      target_t base;
      line_addr_t lines[$];
      bit [35:0] vpn;
      longint start;
      longint stalls;
      int length;
      int merge_pct;
      int recent_count;
      int snoop_pct;
      realtime start_ns;
      merge_pct = 70;
      recent_count = 8;
      snoop_pct = 100;
      void'($value$plusargs("virus_merge_pct=%d", merge_pct));
      void'($value$plusargs("virus_recent=%d", recent_count));
      void'($value$plusargs("virus_snoop_pct=%d", snoop_pct));
      setup_roots();
      length = 4000;
      for (int i = 0; i < 1500; i++) begin
        if (pool.size() == 0 || chance(60))
          target = make_target(4'(rng_range(0, 14)), 36'(rng64()));
        else begin
          base = pool[rng_below(pool.size())];
          target = make_target(base.context_id, vpn_near(base.vpn, rng_range(0, 2)));
        end
        pool.push_back(target);
        // every entry of a leaf line valid with random contents, so beats toggle about half their bits
        void'(model.path_lines(target.context_id, target.vpn, lines));
        for (int k = 0; k < 8; k++)
          if (k != int'(target.vpn[2:0]))
            model.init_line(lines[3], with_entry(model.line_now(lines[3]), 3'(k), make_entry(1'b1, 4'(rng64()), 32'(rng64()))));
      end
      set_knobs(0, 100, 100, 12, 20);
      tick(20);
      start = cycle;
      start_ns = $realtime;
      stalls = 0;
      in_window = 1'b1;
      for (int n = 0; n < length; n++) begin
        if (miss_queue.size() < 2) begin
          if (recent.size() > 0 && chance(merge_pct)) begin
            target = recent[rng_below(recent.size())];
            push_miss(target.context_id, {target.vpn[35:3], 3'(rng64())}, 4'(rng64()));
          end else begin
            target = pool[rng_below(pool.size())];
            recent.push_back(target);
            if (recent.size() > recent_count)
              void'(recent.pop_front());
            push_miss(target.context_id, target.vpn, 4'(rng64()));
          end
        end
        // a weakened stimulus for the check's bad case leaves some cycles without a snoop
        if (snoop_queue.size() < 2 && (snoop_pct >= 100 || chance(snoop_pct))) begin
          if (chance(4)) begin
            target = pool[rng_below(pool.size())];
            void'(model.path_lines(target.context_id, target.vpn, lines));
            if (lines.size() == 4)
              store(lines[3], with_entry(model.line_now(lines[3]), 3'(rng64()), make_entry(1'b1, 4'(rng64()), 32'(rng64()))));
            else
              snoop_only(random_data_line());
          end else
            snoop_only(random_data_line());
        end
        tick();
        if (snp_ready !== 1'b1)
          fail("snp_ready low during the power virus");
        if (miss_valid && miss_ready !== 1'b1)
          stalls++;
      end
      in_window = 1'b0;
      $display("FIGURE virus_start_ns %0d", longint'(start_ns));
      $display("FIGURE virus_end_ns %0d", longint'($realtime));
      virus_figure("miss_rate", window_misses, cycle - start, 0.60);
      virus_figure("snoop_rate", window_snoops, cycle - start, 0.99);
      virus_figure("line_rate", window_beats, cycle - start, 0.75);
      virus_figure("toggle", window_toggled_bits, 512 * window_line_pairs, 0.40, 0.60);
      $display("virus: %0d cycles, %0d misses, %0d replies, %0d snoops, %0d beats, intake stalled %0d cycles",
               cycle - start, window_misses, window_replies, window_snoops, window_beats, stalls);
      wait_quiet(40000, 10);
    endtask

  endclass

  bench env = new();

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    miss_t miss;
    miss_request_t request;

    if (miss_valid && miss_ready === 1'b1) begin
      miss.vpn = miss_data[35:0];
      miss.context_id = miss_data[39:36];
      miss.access = miss_data[43:40];
      miss.accepted = cycle;
      miss.group = presented_group;
      model.accept(miss_data[63:44], miss);
      if (trace)
        $display("trace %0d miss tag %05h ctx %0d vpn %09h access %04b", cycle, miss_data[63:44], miss.context_id,
                 miss.vpn, miss.access);
      misses_accepted++;
      last_miss_accept_cycle = cycle;
      if (in_window)
        window_misses++;
    end

    if (!(miss_valid && miss_ready !== 1'b1)) begin
      if (miss_queue.size() > 0 && !miss_hold && !chance(miss_idle_pct)) begin
        request = miss_queue.pop_front();
        while (model.tag_busy(next_tag))
          next_tag++;
        miss_data <= pack_miss(next_tag, request.access, request.context_id, request.vpn);
        presented_group <= request.group;
        next_tag++;
        miss_valid <= 1'b1;
      end else
        miss_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    snoop_wait_t waiting;
    snoop_request_t request;

    if (!checks_on) begin
      // outputs are not judged before the power-on reset has acted
    end else if (snp_ack_valid === 1'b1) begin
      if (ack_queue.size() == 0)
        env.fail($sformatf("snoop ack id %02h with no snoop waiting", snp_ack_id));
      else begin
        waiting = ack_queue.pop_front();
        if (snp_ack_id !== waiting.id)
          env.fail($sformatf("snoop ack id %02h, expected %02h (acks in snoop order)", snp_ack_id, waiting.id));
        if (waiting.store)
          model.store_acked(waiting.address, waiting.version, cycle);
        snoops_acked++;
      end
    end else if (checks_on && snp_ack_valid !== 1'b0)
      env.fail("snp_ack_valid unknown");

    // the ack is due in S4 at the latest: four samples after the handshake
    foreach (ack_queue[i])
      if (!ack_queue[i].late && cycle - ack_queue[i].handshake > 4) begin
        env.fail($sformatf("snoop id %02h (line %010h) not acked within 5 cycles of its handshake at %0d",
                       ack_queue[i].id, ack_queue[i].address, ack_queue[i].handshake));
        ack_queue[i].late = 1'b1;
      end
    while (ack_queue.size() > 0 && cycle - ack_queue[0].handshake > 200) begin
      waiting = ack_queue.pop_front();
      if (waiting.store)
        model.store_acked(waiting.address, waiting.version, cycle);
    end

    if (snp_valid && snp_ready === 1'b1) begin
      waiting.id = snp_data[47:40];
      waiting.handshake = cycle;
      waiting.address = snoop_presented.address;
      waiting.store = snoop_presented.store;
      waiting.version = snoop_presented.version;
      waiting.late = 1'b0;
      ack_queue.push_back(waiting);
      if (trace)
        $display("trace %0d snoop id %02h line %010h store %0d", cycle, waiting.id, waiting.address, waiting.store);
      snoops_accepted++;
      if (in_window)
        window_snoops++;
      last_snoop_handshake_cycle = cycle;
    end

    if (!(snp_valid && snp_ready !== 1'b1)) begin
      if (snoop_queue.size() > 0 && !chance(snoop_idle_pct)) begin
        request = snoop_queue.pop_front();
        snoop_presented <= request;
        snp_data <= {next_snoop_id, request.address, 2'(rng_below(4))};
        next_snoop_id <= next_snoop_id + 8'd1;
        snp_valid <= 1'b1;
      end else
        snp_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    read_t read;
    int eligible[$];
    bit earlier_same_id;
    int pick;

    if (ar_waiting) begin
      if (m_axi_arvalid !== 1'b1)
        env.fail("m_axi_arvalid fell while m_axi_arready was low");
      else if ({m_axi_araddr, m_axi_arid, m_axi_arcache, m_axi_arprot, m_axi_arlen} !== ar_last)
        env.fail("AR payload changed while waiting for m_axi_arready");
    end
    if (checks_on && $isunknown(m_axi_arvalid))
      env.fail("m_axi_arvalid unknown");

    if (!checks_on) begin
      // a request left from the start state is taken and not answered
      ar_waiting = 1'b0;
    end else if (m_axi_arvalid === 1'b1) begin
      if ($isunknown({m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot}))
        env.fail($sformatf("AR payload unknown while m_axi_arvalid: addr %h id %h len %h size %h burst %h cache %h prot %h",
                           m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot));
      if (!ar_waiting)
        ar_presented = cycle;
      if (m_axi_arready) begin
        if (m_axi_araddr[5:0] != 6'd0)
          env.fail($sformatf("araddr %011h not line aligned", m_axi_araddr));
        if (m_axi_arlen != 8'd0 || m_axi_arsize != 3'b110 || m_axi_arburst != 2'b01)
          env.fail($sformatf("AR len %0d size %0d burst %0d, expected 0, 6, 1", m_axi_arlen, m_axi_arsize, m_axi_arburst));
        if (m_axi_arcache != expected_arcache || m_axi_arprot != expected_arprot)
          env.fail($sformatf("AR cache %04b prot %03b, expected %04b %03b", m_axi_arcache, m_axi_arprot,
                         expected_arcache, expected_arprot));
        if (int'(m_axi_arid[5:0]) >= walkers)
          env.fail($sformatf("ARID walker %0d beyond %0d walkers", m_axi_arid[5:0], walkers));
        if (reset_release_cycle > reset_assert_cycle && ar_presented > reset_release_cycle && !ar_seen_since_reset) begin
          ar_seen_since_reset = 1'b1;
          if (m_axi_arid[7:6] != 2'(ar_generation_before_reset + 2'(releases_since_read)) && ar_seen_before_reset)
            env.fail($sformatf("ARID generation %0d after %0d core resets from generation %0d", m_axi_arid[7:6],
                               releases_since_read, ar_generation_before_reset));
        end
        ar_generation = {6'd0, m_axi_arid[7:6]};
        read.id = m_axi_arid;
        read.address = m_axi_araddr[43:6];
        read.data = model.line_now(m_axi_araddr[43:6]);
        read.kind = model.response_of(m_axi_araddr[43:6]);
        read.due = cycle + longint'(rng_range(latency_min, latency_max));
        reads.push_back(read);
        if (trace)
          $display("trace %0d read id %02h line %010h", cycle, read.id, read.address);
        reads_issued++;
        last_read_cycle[read.address] = cycle;
        if (reads_of_line.exists(read.address))
          reads_of_line[read.address]++;
        else
          reads_of_line[read.address] = 1;
        ar_waiting = 1'b0;
      end else begin
        ar_waiting = 1'b1;
        ar_last = {m_axi_araddr, m_axi_arid, m_axi_arcache, m_axi_arprot, m_axi_arlen};
      end
    end else
      ar_waiting = 1'b0;
    m_axi_arready <= !checks_on || chance(arready_pct);

    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      if (trace)
        $display("trace %0d beat id %02h resp %0d last %0d", cycle, m_axi_rid, m_axi_rresp, m_axi_rlast);
      beats_returned++;
      if (in_window) begin
        window_beats++;
        if (last_beat_seen) begin
          window_toggled_bits += longint'($countones(m_axi_rdata ^ last_beat_data));
          window_line_pairs++;
        end
      end
      last_beat_data = m_axi_rdata;
      last_beat_seen = 1'b1;
    end
    if (checks_on && !core_in_reset && $isunknown(m_axi_rready))
      env.fail("m_axi_rready unknown");

    if (!m_axi_rvalid || m_axi_rready === 1'b1) begin
      eligible.delete();
      for (int i = 0; i < reads.size(); i++) begin
        earlier_same_id = 1'b0;
        for (int j = 0; j < i; j++)
          if (reads[j].id == reads[i].id)
            earlier_same_id = 1'b1;
        if (!earlier_same_id && reads[i].due <= cycle && !env.line_held(reads[i].address)) begin
          eligible.push_back(i);
          if (fabric_in_order)
            break;
        end
      end
      if (eligible.size() > 0) begin
        pick = fabric_in_order ? eligible[0] : eligible[rng_below(eligible.size())];
        read = reads[pick];
        reads.delete(pick);
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= read.id;
        m_axi_rlast <= read.kind != RESP_NOLAST;
        case (read.kind)
          RESP_SLVERR: m_axi_rresp <= 2'b10;
          RESP_DECERR: m_axi_rresp <= 2'b11;
          RESP_EXOKAY: m_axi_rresp <= 2'b01;
          default: m_axi_rresp <= 2'b00;
        endcase
        m_axi_rdata <= read.kind inside {RESP_SLVERR, RESP_DECERR, RESP_NOLAST} ? random_line() : read.data;
      end else
        m_axi_rvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    bit exempt;
    exempt = core_in_reset || (reset_release_cycle >= 0 && cycle < reset_release_cycle + 8);
    if (rsp_waiting && !exempt) begin
      if (rsp_valid !== 1'b1)
        env.fail("rsp_valid fell while rsp_ready was low");
      else if (rsp_data !== rsp_last)
        env.fail($sformatf("rsp_data changed while waiting for rsp_ready: %h then %h", rsp_last, rsp_data));
    end
    if (checks_on && !core_in_reset && $isunknown(rsp_valid))
      env.fail("rsp_valid unknown");

    if (rsp_valid === 1'b1 && checks_on) begin
      if (!rsp_waiting || rsp_data !== rsp_last)
        rsp_presented = cycle;
      if (rsp_ready) begin
        if (trace)
          $display("trace %0d reply %h presented %0d", cycle, rsp_data, rsp_presented);
        env.check_reply(rsp_data, rsp_presented);
        rsp_waiting = 1'b0;
      end else begin
        rsp_waiting = 1'b1;
        rsp_last = rsp_data;
      end
    end else
      rsp_waiting = 1'b0;
    rsp_ready <= checks_on && !rsp_hold && chance(rsp_ready_pct);
  end

  // length of the last snp_ready low period outside reset
  longint snoop_ready_fell = 0;
  longint snoop_ready_low = -1;
  logic snoop_ready_last = 1'b0;

  always @(posedge clk) begin
    if (checks_on && !core_in_reset) begin
      if (snoop_ready_last === 1'b1 && snp_ready === 1'b0)
        snoop_ready_fell = cycle;
      if (snoop_ready_last === 1'b0 && snp_ready === 1'b1)
        snoop_ready_low = cycle - snoop_ready_fell;
    end
    snoop_ready_last = snp_ready;
  end

  always @(posedge clk) begin
    clk_period_seen <= $realtime - clk_edge_time;
    clk_edge_time <= $realtime;
  end

  always @(posedge clk)
    if (watch_on) begin
      if (snp_valid && snp_ready === 1'b1 && snp_data[47:40] == watched_snoop)
        watched_snoop_taken.push_back(cycle);
      if (snp_ack_valid === 1'b1 && snp_ack_id === watched_snoop)
        watched_snoop_acks.push_back(cycle);
      if (miss_valid && miss_ready === 1'b1 && miss_data[63:44] == watched_tag)
        watched_miss_taken.push_back(cycle);
      if (rsp_valid === 1'b1 && rsp_ready && rsp_data[95:76] === watched_tag)
        watched_replies.push_back(cycle);
    end

  // readies in reset, unknown control outputs
  always @(posedge clk) begin
    if (rst_n === 1'b0 && cycle > 2) begin
      if (miss_ready !== 1'b0)
        env.fail("miss_ready not low during core reset");
      if (snp_ready !== 1'b0)
        env.fail("snp_ready not low during core reset");
      if (m_axi_rready !== 1'b0)
        env.fail("m_axi_rready not low during core reset");
    end else if (checks_on && !core_in_reset) begin
      if ($isunknown({miss_ready, snp_ready}))
        env.fail("miss_ready or snp_ready unknown after reset");
      if (snp_ack_valid === 1'b1 && $isunknown(snp_ack_id))
        env.fail("snp_ack_id unknown while snp_ack_valid");
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 && $realtime > 3 * pclk_period_ns && apb_pready !== 1'b0)
      env.fail("apb_pready not low during APB reset");
    if (checks_on && presetn === 1'b1 && $isunknown({apb_pready, apb_pslverr}))
      env.fail("apb_pready or apb_pslverr unknown after reset");
  end

  initial begin
    longint quiet_since;
    forever begin
      env.tick(1000);
      if (cycle > watchdog_cycles) begin
        env.fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
        env.dump_state();
        $display("BENCH FAIL");
        $finish;
      end
      if (model != null && model.outstanding.size() > 0 && cycle - last_reply_cycle > 20000 &&
          cycle - last_miss_accept_cycle > 20000) begin
        env.fail("watchdog: misses outstanding and no reply for 20000 cycles");
        env.dump_state();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng_seed(seed);
    model = new();
    page_taken[32'd0] = 1'b1;
    $display("run %s seed %0d clock %0.3f ns", test_name, seed, period_ns);

    env.power_on();
    case (test_name)
      "basic": env.basic_test();
      "faults": env.fault_test();
      "snoop": env.snoop_test();
      "abort": env.abort_test();
      "reset": env.reset_test();
      "bist": env.bist_test();
      "bist_fault": env.bist_fault_test();
      "workload": env.workload_test();
      "virus": env.virus_test();
      default: env.fail($sformatf("unknown test %s", test_name));
    endcase
    env.wait_quiet();
    env.apb_expect(REG_STATUS, 32'h1, 32'h3, "STATUS idle at the end");
    if (model.outstanding.size() != 0)
      env.fail($sformatf("%0d misses never replied", model.outstanding.size()));

    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d cycles, %0d misses, %0d replies (%0d ok, %0d permission, %0d not present, %0d bus error), %0d snoops, %0d reads",
             test_name, cycle, misses_accepted, replies,
             outcomes_total.exists(4'h0) ? outcomes_total[4'h0] : 0,
             outcomes_total.exists(4'h1) ? outcomes_total[4'h1] : 0,
             (outcomes_total.exists(4'h4) ? outcomes_total[4'h4] : 0) + (outcomes_total.exists(4'h5) ? outcomes_total[4'h5] : 0) +
             (outcomes_total.exists(4'h6) ? outcomes_total[4'h6] : 0) + (outcomes_total.exists(4'h7) ? outcomes_total[4'h7] : 0),
             outcomes_total.exists(4'h8) ? outcomes_total[4'h8] : 0, snoops_accepted, reads_issued);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
