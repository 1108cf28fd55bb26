module ptw #(
  parameter WALKERS = 24
) (
  input clk,
  input rst_n,
  input pclk,
  input presetn,
  input scan_en,
  input test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [15:0] scan_out,

  input miss_valid,
  output miss_ready,
  input [63:0] miss_data,

  output rsp_valid,
  input rsp_ready,
  output [95:0] rsp_data,

  input snp_valid,
  output snp_ready,
  input [47:0] snp_data,
  output snp_ack_valid,
  output [7:0] snp_ack_id,

  output m_axi_arvalid,
  input m_axi_arready,
  output [43:0] m_axi_araddr,
  output [7:0] m_axi_arid,
  output [7:0] m_axi_arlen,
  output [2:0] m_axi_arsize,
  output [1:0] m_axi_arburst,
  output [3:0] m_axi_arcache,
  output [2:0] m_axi_arprot,
  input m_axi_rvalid,
  output m_axi_rready,
  input [511:0] m_axi_rdata,
  input [7:0] m_axi_rid,
  input [1:0] m_axi_rresp,
  input m_axi_rlast,

  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output apb_pready,
  output apb_pslverr
);

  localparam W = WALKERS;

  // chains are stitched in the layout
  assign scan_out = 16'd0;

  // resets
  wire core_rst_n;
  wire apb_rst_n;
  wire reset = !core_rst_n;

  ptw_reset_sync u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  ptw_reset_sync u_apb_reset (
    .clk(pclk),
    .arst_n(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // APB reset state in the core domain, for the power-on reset of the AR register
  wire apb_rst_n_core;
  wire apb_in_reset = !apb_rst_n_core;

  ptw_sync u_apb_reset_core_sync (
    .clk(clk),
    .d(apb_rst_n),
    .q(apb_rst_n_core)
  );

  // registers and memory test
  wire ctrl_enable;
  wire [3:0] ctrl_arcache;
  wire [2:0] ctrl_arprot;
  wire [16*32-1:0] root_table;
  wire root_write;
  wire [3:0] root_write_context;
  wire bist_start;
  reg core_idle;
  wire bist_busy;
  wire bist_done;
  wire [8:0] bist_result;
  wire bist_end;
  wire bist_active;
  wire bist_ce;
  wire bist_we;
  wire [7:0] bist_addr;
  wire bist_data;
  wire [8:0] bist_fail;

  ptw_regs #(
    .WALKERS(W)
  ) u_regs (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .reset(reset),
    .ctrl_enable(ctrl_enable),
    .ctrl_arcache(ctrl_arcache),
    .ctrl_arprot(ctrl_arprot),
    .root_table(root_table),
    .root_write(root_write),
    .root_write_context(root_write_context),
    .bist_start(bist_start),
    .core_idle(core_idle),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_result),
    .core_in_reset(reset)
  );

  ptw_mbist u_mbist (
    .clk(clk),
    .reset(reset),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_result),
    .end_pulse(bist_end),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail)
  );

  // walker state
  wire [W-1:0] walker_busy;
  wire [W-1:0] walker_eligible;
  wire [2*W-1:0] walker_level;
  wire [37*W-1:0] walker_key;
  wire [W-1:0] walker_lookup_request;
  wire [W-1:0] walker_reload_request;
  wire [38*W-1:0] walker_line;
  wire [3*W-1:0] walker_entry;
  wire [4*W-1:0] walker_context;
  wire [W-1:0] walker_fetch_request;
  wire [W-1:0] walker_waiting;
  wire [W-1:0] walker_discard;
  wire [9*W-1:0] walker_fetch_place;
  wire [W-1:0] walker_exact_valid;
  wire [4*W-1:0] walker_consumed;
  wire [64*W-1:0] walker_partial;
  wire [36*W-1:0] walker_vpn;
  wire [20*W-1:0] walker_tag;
  wire [4*W-1:0] walker_access;
  wire [W-1:0] walker_own_pending;
  wire [W-1:0] abort;
  wire [W-1:0] snoop_abort;

  // intake
  wire intake_miss_ready;
  wire merge_ready;
  wire merge_valid;
  wire [5:0] merge_walker;
  wire [19:0] merge_tag;
  wire [3:0] merge_access;
  wire [2:0] merge_vpn_low;
  wire alloc_valid;
  wire [5:0] alloc_walker;
  wire [35:0] alloc_vpn;
  wire [3:0] alloc_context;
  wire [19:0] alloc_tag;
  wire [3:0] alloc_access;
  wire [31:0] alloc_root;
  wire alloc_follow;
  wire [5:0] alloc_leader;
  wire [1:0] alloc_follow_level;
  wire [1:0] alloc_leader_level;
  wire last_line_valid;
  wire [5:0] last_line_walker;
  wire intake_idle;

  ptw_intake #(
    .WALKERS(W)
  ) u_intake (
    .clk(clk),
    .reset(reset),
    .miss_valid(miss_valid),
    .miss_ready(intake_miss_ready),
    .miss_data(miss_data),
    .enable(ctrl_enable),
    .bist_active(bist_active),
    .walker_key(walker_key),
    .walker_eligible(walker_eligible),
    .walker_level(walker_level),
    .walker_busy(walker_busy),
    .root_table(root_table),
    .merge_ready(merge_ready),
    .last_line_valid(last_line_valid),
    .last_line_walker(last_line_walker),
    .merge_valid(merge_valid),
    .merge_walker(merge_walker),
    .merge_tag(merge_tag),
    .merge_access(merge_access),
    .merge_vpn_low(merge_vpn_low),
    .alloc_valid(alloc_valid),
    .alloc_walker(alloc_walker),
    .alloc_vpn(alloc_vpn),
    .alloc_context(alloc_context),
    .alloc_tag(alloc_tag),
    .alloc_access(alloc_access),
    .alloc_root(alloc_root),
    .alloc_follow(alloc_follow),
    .alloc_leader(alloc_leader),
    .alloc_follow_level(alloc_follow_level),
    .alloc_leader_level(alloc_leader_level),
    .idle(intake_idle)
  );

  // lookup pipeline and cache
  wire [W-1:0] lookup_grant;
  wire reload_valid;
  wire [5:0] reload_walker;
  wire [31:0] reload_root;
  wire miss_event_valid;
  wire [5:0] miss_event_walker;
  wire [5:0] miss_event_set;
  wire [1:0] miss_event_way;
  wire miss_event_cached;
  wire lookup_retry_valid;
  wire [5:0] lookup_retry_walker;
  wire advance_valid;
  wire [5:0] advance_walker;
  wire [31:0] advance_base;
  wire complete_valid;
  wire [5:0] complete_walker;
  wire consume_retry_valid;
  wire [5:0] consume_retry_walker;
  wire consume_valid;
  wire [5:0] consume_walker;
  wire [1:0] consume_level;
  wire consume_all;
  wire install_valid;
  wire [5:0] install_walker;
  wire [1:0] install_level;
  wire park_valid;
  wire [5:0] park_walker;
  wire [1:0] park_slot;
  wire pop_valid;
  wire [1:0] pop_slot;
  wire cmp_valid;
  wire [5:0] cmp_walker;
  wire cmp_own_pending;
  wire [19:0] cmp_tag;
  wire [3:0] cmp_access;
  wire [35:0] cmp_vpn;
  wire [3:0] cmp_fault;
  wire [8*37-1:0] cmp_entries;
  wire cmp_ready;
  wire [2:0] cmp_free;
  wire install_room;
  wire cache_idle;

  // fill
  wire [W-1:0] ar_grant;
  wire beat_valid;
  wire [5:0] beat_walker;
  wire fill_request;
  wire fill_needs_credit;
  wire fill_hold;
  wire fill_write;
  wire fill_release;
  wire [5:0] fill_set;
  wire [1:0] fill_way;
  wire [511:0] fill_data;
  wire [37:0] fill_line;
  wire [5:0] fill_walker;
  wire [1:0] fill_level;
  wire fill_slot_valid;
  wire [5:0] fill_slot_walker;
  wire [1:0] fill_slot_level;
  wire [2:0] fill_slot_entry;
  wire fill_slot_error;
  wire fill_slot_installed;
  wire [8*37-1:0] fill_slot_entries;
  wire fabric_idle;
  wire fabric_rready;

  // snoop
  wire snoop_ready;
  wire [7:0] snoop_read_set;
  wire [1:0] snoop_read_valid;
  wire snoop_clear;
  wire [7:0] snoop_clear_set;
  wire snoop_clear_way;
  wire [1:0] snoop_clear_cache_way;
  wire snoop_cancel_valid;
  wire [37:0] snoop_cancel_line;
  wire [2:0] snoop_stage_valid;
  wire [3*8-1:0] snoop_stage_set;
  wire filter_free;
  wire filter_write;
  wire [7:0] filter_write_set;
  wire filter_write_way;
  wire [33:0] filter_write_data;

  // reply
  wire own_sent_valid;
  wire [5:0] own_sent_walker;
  wire done_valid;
  wire [5:0] done_walker;
  wire reply_idle;
  wire [W-1:0] list_empty;
  wire [5:0] drain_walker;
  wire [8:0] drain_head;
  wire drain_nonempty;
  wire drain_read;
  wire [8:0] drain_index;
  wire drain_grant;
  wire [36:0] drain_rdata;
  wire drain_sent_valid;
  wire [5:0] drain_sent_walker;
  wire [8:0] drain_sent_index;
  wire [8:0] drain_sent_next;
  wire drain_sent_last;

  ptw_walker_array #(
    .WALKERS(W)
  ) u_walkers (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_walker(alloc_walker),
    .alloc_vpn(alloc_vpn),
    .alloc_context(alloc_context),
    .alloc_tag(alloc_tag),
    .alloc_access(alloc_access),
    .alloc_root(alloc_root),
    .alloc_follow(alloc_follow),
    .alloc_leader(alloc_leader),
    .alloc_follow_level(alloc_follow_level),
    .alloc_leader_level(alloc_leader_level),
    .lookup_grant(lookup_grant),
    .reload_valid(reload_valid),
    .reload_walker(reload_walker),
    .reload_root(reload_root),
    .miss_valid(miss_event_valid),
    .miss_walker(miss_event_walker),
    .miss_set(miss_event_set),
    .miss_way(miss_event_way),
    .miss_cached(miss_event_cached),
    .lookup_retry_valid(lookup_retry_valid),
    .lookup_retry_walker(lookup_retry_walker),
    .consume_retry_valid(consume_retry_valid),
    .consume_retry_walker(consume_retry_walker),
    .advance_valid(advance_valid),
    .advance_walker(advance_walker),
    .advance_base(advance_base),
    .complete_valid(complete_valid),
    .complete_walker(complete_walker),
    .consume_valid(consume_valid),
    .consume_walker(consume_walker),
    .consume_level(consume_level),
    .consume_all(consume_all),
    .install_valid(install_valid),
    .install_walker(install_walker),
    .install_level(install_level),
    .park_valid(park_valid),
    .park_walker(park_walker),
    .park_slot(park_slot),
    .pop_valid(pop_valid),
    .pop_slot(pop_slot),
    .ar_grant(ar_grant),
    .beat_valid(beat_valid),
    .beat_walker(beat_walker),
    .own_sent_valid(own_sent_valid),
    .own_sent_walker(own_sent_walker),
    .done_valid(done_valid),
    .done_walker(done_walker),
    .snoop_abort(snoop_abort),
    .root_write(root_write),
    .root_write_context(root_write_context),
    .abort(abort),
    .busy(walker_busy),
    .eligible(walker_eligible),
    .level(walker_level),
    .key(walker_key),
    .lookup_request(walker_lookup_request),
    .reload_request(walker_reload_request),
    .line(walker_line),
    .entry(walker_entry),
    .context_id(walker_context),
    .fetch_request(walker_fetch_request),
    .waiting(walker_waiting),
    .discard(walker_discard),
    .fetch_place(walker_fetch_place),
    .exact_valid(walker_exact_valid),
    .consumed(walker_consumed),
    .partial(walker_partial),
    .vpn(walker_vpn),
    .tag(walker_tag),
    .access(walker_access),
    .own_pending(walker_own_pending)
  );

  ptw_line_cache #(
    .WALKERS(W)
  ) u_cache (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .walker_lookup_request(walker_lookup_request),
    .walker_reload_request(walker_reload_request),
    .walker_line(walker_line),
    .walker_entry(walker_entry),
    .walker_level(walker_level),
    .walker_context(walker_context),
    .walker_vpn(walker_vpn),
    .walker_tag(walker_tag),
    .walker_access(walker_access),
    .walker_own_pending(walker_own_pending),
    .abort(abort),
    .alloc_valid(alloc_valid),
    .alloc_walker(alloc_walker),
    .root_table(root_table),
    .lookup_grant(lookup_grant),
    .reload_valid(reload_valid),
    .reload_walker(reload_walker),
    .reload_root(reload_root),
    .miss_valid(miss_event_valid),
    .miss_walker(miss_event_walker),
    .miss_set(miss_event_set),
    .miss_way(miss_event_way),
    .miss_cached(miss_event_cached),
    .lookup_retry_valid(lookup_retry_valid),
    .lookup_retry_walker(lookup_retry_walker),
    .advance_valid(advance_valid),
    .advance_walker(advance_walker),
    .advance_base(advance_base),
    .complete_valid(complete_valid),
    .complete_walker(complete_walker),
    .consume_retry_valid(consume_retry_valid),
    .consume_retry_walker(consume_retry_walker),
    .consume_valid(consume_valid),
    .consume_walker(consume_walker),
    .consume_level(consume_level),
    .consume_all(consume_all),
    .install_valid(install_valid),
    .install_walker(install_walker),
    .install_level(install_level),
    .park_valid(park_valid),
    .park_walker(park_walker),
    .park_slot(park_slot),
    .pop_valid(pop_valid),
    .pop_slot(pop_slot),
    .last_line_valid(last_line_valid),
    .last_line_walker(last_line_walker),
    .cmp_valid(cmp_valid),
    .cmp_walker(cmp_walker),
    .cmp_own_pending(cmp_own_pending),
    .cmp_tag(cmp_tag),
    .cmp_access(cmp_access),
    .cmp_vpn(cmp_vpn),
    .cmp_fault(cmp_fault),
    .cmp_entries(cmp_entries),
    .cmp_ready(cmp_ready),
    .cmp_free(cmp_free),
    .fill_request(fill_request),
    .fill_needs_credit(fill_needs_credit),
    .fill_hold(fill_hold),
    .fill_write(fill_write),
    .fill_release(fill_release),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_data(fill_data),
    .fill_line(fill_line),
    .fill_walker(fill_walker),
    .fill_level(fill_level),
    .install_room(install_room),
    .fill_slot_valid(fill_slot_valid),
    .fill_slot_walker(fill_slot_walker),
    .fill_slot_level(fill_slot_level),
    .fill_slot_entry(fill_slot_entry),
    .fill_slot_error(fill_slot_error),
    .fill_slot_installed(fill_slot_installed),
    .fill_slot_entries(fill_slot_entries),
    .snoop_read_set(snoop_read_set),
    .snoop_read_valid(snoop_read_valid),
    .snoop_clear(snoop_clear),
    .snoop_clear_set(snoop_clear_set),
    .snoop_clear_way(snoop_clear_way),
    .snoop_clear_cache_way(snoop_clear_cache_way),
    .snoop_cancel_valid(snoop_cancel_valid),
    .snoop_cancel_line(snoop_cancel_line),
    .snoop_stage_valid(snoop_stage_valid),
    .snoop_stage_set(snoop_stage_set),
    .filter_free(filter_free),
    .filter_write(filter_write),
    .filter_write_set(filter_write_set),
    .filter_write_way(filter_write_way),
    .filter_write_data(filter_write_data),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_end(bist_end),
    .bist_fail(bist_fail[4:0]),
    .idle(cache_idle)
  );

  ptw_fabric_rd #(
    .WALKERS(W)
  ) u_fabric (
    .clk(clk),
    .reset(reset),
    .apb_in_reset(apb_in_reset),
    .scan_en(scan_en),
    .walker_fetch_request(walker_fetch_request),
    .walker_waiting(walker_waiting),
    .walker_discard(walker_discard),
    .walker_line(walker_line),
    .walker_fetch_place(walker_fetch_place),
    .walker_level(walker_level),
    .walker_entry(walker_entry),
    .abort(abort),
    .arcache(ctrl_arcache),
    .arprot(ctrl_arprot),
    .install_room(install_room),
    .ar_grant(ar_grant),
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
    .m_axi_rready(fabric_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .beat_valid(beat_valid),
    .beat_walker(beat_walker),
    .fill_request(fill_request),
    .fill_needs_credit(fill_needs_credit),
    .fill_hold(fill_hold),
    .fill_write(fill_write),
    .fill_release(fill_release),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_data(fill_data),
    .fill_line(fill_line),
    .fill_walker(fill_walker),
    .fill_level(fill_level),
    .fill_slot_valid(fill_slot_valid),
    .fill_slot_walker(fill_slot_walker),
    .fill_slot_level(fill_slot_level),
    .fill_slot_entry(fill_slot_entry),
    .fill_slot_error(fill_slot_error),
    .fill_slot_installed(fill_slot_installed),
    .fill_slot_entries(fill_slot_entries),
    .idle(fabric_idle)
  );

  ptw_snoop_filter #(
    .WALKERS(W)
  ) u_snoop (
    .clk(clk),
    .reset(reset),
    .bist_active(bist_active),
    .snp_valid(snp_valid),
    .snp_ready(snoop_ready),
    .snp_data(snp_data),
    .snp_ack_valid(snp_ack_valid),
    .snp_ack_id(snp_ack_id),
    .walker_exact_valid(walker_exact_valid),
    .walker_line(walker_line),
    .walker_consumed(walker_consumed),
    .walker_partial(walker_partial),
    .read_set(snoop_read_set),
    .read_valid(snoop_read_valid),
    .abort(snoop_abort),
    .clear(snoop_clear),
    .clear_set(snoop_clear_set),
    .clear_way(snoop_clear_way),
    .clear_cache_way(snoop_clear_cache_way),
    .cancel_valid(snoop_cancel_valid),
    .cancel_line(snoop_cancel_line),
    .stage_valid(snoop_stage_valid),
    .stage_set(snoop_stage_set),
    .filter_free(filter_free),
    .filter_write(filter_write),
    .filter_write_set(filter_write_set),
    .filter_write_way(filter_write_way),
    .filter_write_data(filter_write_data),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[6:5])
  );

  // readies fall at once when the core reset asserts
  assign miss_ready = intake_miss_ready && core_rst_n;
  assign snp_ready = snoop_ready && core_rst_n;
  assign m_axi_rready = fabric_rready && core_rst_n;

  ptw_miss_buffer #(
    .WALKERS(W)
  ) u_miss_buffer (
    .clk(clk),
    .reset(reset),
    .clear(bist_end),
    .merge_valid(merge_valid),
    .merge_walker(merge_walker),
    .merge_tag(merge_tag),
    .merge_access(merge_access),
    .merge_vpn_low(merge_vpn_low),
    .merge_ready(merge_ready),
    .list_empty(list_empty),
    .drain_walker(drain_walker),
    .drain_head(drain_head),
    .drain_nonempty(drain_nonempty),
    .drain_read(drain_read),
    .drain_index(drain_index),
    .drain_grant(drain_grant),
    .drain_rdata(drain_rdata),
    .drain_sent_valid(drain_sent_valid),
    .drain_sent_walker(drain_sent_walker),
    .drain_sent_index(drain_sent_index),
    .drain_sent_next(drain_sent_next),
    .drain_sent_last(drain_sent_last),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[8:7])
  );

  ptw_reply #(
    .WALKERS(W)
  ) u_reply (
    .clk(clk),
    .reset(reset),
    .cmp_valid(cmp_valid),
    .cmp_walker(cmp_walker),
    .cmp_own_pending(cmp_own_pending),
    .cmp_tag(cmp_tag),
    .cmp_access(cmp_access),
    .cmp_vpn(cmp_vpn),
    .cmp_fault(cmp_fault),
    .cmp_entries(cmp_entries),
    .cmp_ready(cmp_ready),
    .cmp_free(cmp_free),
    .own_sent_valid(own_sent_valid),
    .own_sent_walker(own_sent_walker),
    .done_valid(done_valid),
    .done_walker(done_walker),
    .abort(abort),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .idle(reply_idle),
    .drain_walker(drain_walker),
    .drain_head(drain_head),
    .drain_nonempty(drain_nonempty),
    .drain_read(drain_read),
    .drain_index(drain_index),
    .drain_grant(drain_grant),
    .drain_rdata(drain_rdata),
    .drain_sent_valid(drain_sent_valid),
    .drain_sent_walker(drain_sent_walker),
    .drain_sent_index(drain_sent_index),
    .drain_sent_next(drain_sent_next),
    .drain_sent_last(drain_sent_last)
  );

  // idle for STATUS
  always @(posedge clk) begin
    if (reset) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= !(|walker_busy) && (&list_empty) && intake_idle && cache_idle && fabric_idle && reply_idle;
    end
  end

endmodule
