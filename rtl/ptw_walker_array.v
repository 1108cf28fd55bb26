module ptw_walker_array #(
  parameter WALKERS = 24
) (
  input clk,
  input reset,
  input scan_en,

  input alloc_valid,
  input [5:0] alloc_walker,
  input [35:0] alloc_vpn,
  input [3:0] alloc_context,
  input [19:0] alloc_tag,
  input [3:0] alloc_access,
  input [31:0] alloc_root,
  input alloc_follow,
  input [5:0] alloc_leader,
  input [1:0] alloc_follow_level,
  input [1:0] alloc_leader_level,

  input [WALKERS-1:0] lookup_grant,
  input reload_valid,
  input [5:0] reload_walker,
  input [31:0] reload_root,
  input miss_valid,
  input [5:0] miss_walker,
  input [5:0] miss_set,
  input [1:0] miss_way,
  input miss_cached,
  input lookup_retry_valid,
  input [5:0] lookup_retry_walker,
  input consume_retry_valid,
  input [5:0] consume_retry_walker,
  input advance_valid,
  input [5:0] advance_walker,
  input [31:0] advance_base,
  input complete_valid,
  input [5:0] complete_walker,
  input consume_valid,
  input [5:0] consume_walker,
  input [1:0] consume_level,
  input consume_all,
  input install_valid,
  input [5:0] install_walker,
  input [1:0] install_level,
  input park_valid,
  input [5:0] park_walker,
  input [1:0] park_slot,
  input pop_valid,
  input [1:0] pop_slot,

  input [WALKERS-1:0] ar_grant,
  input beat_valid,
  input [5:0] beat_walker,

  input own_sent_valid,
  input [5:0] own_sent_walker,
  input done_valid,
  input [5:0] done_walker,

  input [WALKERS-1:0] snoop_abort,
  input root_write,
  input [3:0] root_write_context,
  output [WALKERS-1:0] abort,

  output [WALKERS-1:0] busy,
  output [WALKERS-1:0] eligible,
  output [2*WALKERS-1:0] level,
  output [37*WALKERS-1:0] key,
  output [WALKERS-1:0] lookup_request,
  output [WALKERS-1:0] reload_request,
  output [38*WALKERS-1:0] line,
  output [3*WALKERS-1:0] entry,
  output [4*WALKERS-1:0] context_id,
  output [WALKERS-1:0] fetch_request,
  output [WALKERS-1:0] waiting,
  output [WALKERS-1:0] discard,
  output [9*WALKERS-1:0] fetch_place,
  output [WALKERS-1:0] exact_valid,
  output [4*WALKERS-1:0] consumed,
  output [64*WALKERS-1:0] partial,
  output [36*WALKERS-1:0] vpn,
  output [20*WALKERS-1:0] tag,
  output [4*WALKERS-1:0] access,
  output [WALKERS-1:0] own_pending
);

  reg root_abort_valid;
  reg [3:0] root_abort_context;
  reg [WALKERS-1:0] abort_last;
  reg release_valid;
  reg [5:0] release_walker;
  reg [1:0] release_level;
  reg release_all;
  reg install_done_valid;
  reg [5:0] install_done_walker;
  reg [1:0] install_done_level;
  reg pop_done_valid;
  reg [1:0] pop_done_slot;
  wire [WALKERS-1:0] root_abort;

  // root writes abort the walks of their context one cycle later
  always @(posedge clk) begin
    if (reset) begin
      root_abort_valid <= 1'b0;
    end else begin
      root_abort_valid <= root_write;
    end
  end

  always @(posedge clk) begin
    root_abort_context <= root_write_context;
  end

  assign abort = snoop_abort | root_abort;

  // follower releases, seen by followers the cycle after the event
  always @(posedge clk) begin
    if (reset) begin
      abort_last <= {WALKERS{1'b0}};
      release_valid <= 1'b0;
      install_done_valid <= 1'b0;
      pop_done_valid <= 1'b0;
    end else begin
      abort_last <= abort;
      release_valid <= consume_valid;
      install_done_valid <= install_valid;
      pop_done_valid <= pop_valid;
    end
  end

  always @(posedge clk) begin
    release_walker <= consume_walker;
    release_level <= consume_level;
    release_all <= consume_all;
    install_done_walker <= install_walker;
    install_done_level <= install_level;
    pop_done_slot <= pop_slot;
  end

  wire [63:0] abort_last_wide = {{(64-WALKERS){1'b0}}, abort_last};

  genvar w;
  generate
    for (w = 0; w < WALKERS; w = w + 1) begin : g_walker
      assign root_abort[w] = root_abort_valid && busy[w] && context_id[4*w +: 4] == root_abort_context;

      ptw_walker #(
        .INDEX(w[5:0])
      ) u_walker (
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
        .lookup_grant(lookup_grant[w]),
        .reload_valid(reload_valid),
        .reload_walker(reload_walker),
        .reload_root(reload_root),
        .miss_valid(miss_valid),
        .miss_walker(miss_walker),
        .miss_set(miss_set),
        .miss_way(miss_way),
        .miss_cached(miss_cached),
        .lookup_retry_valid(lookup_retry_valid),
        .lookup_retry_walker(lookup_retry_walker),
        .consume_retry_valid(consume_retry_valid),
        .consume_retry_walker(consume_retry_walker),
        .advance_valid(advance_valid),
        .advance_walker(advance_walker),
        .advance_base(advance_base),
        .complete_valid(complete_valid),
        .complete_walker(complete_walker),
        .ar_grant(ar_grant[w]),
        .beat_valid(beat_valid),
        .beat_walker(beat_walker),
        .own_sent_valid(own_sent_valid),
        .own_sent_walker(own_sent_walker),
        .done_valid(done_valid),
        .done_walker(done_walker),
        .abort(abort[w]),
        .abort_last(abort_last_wide),
        .release_valid(release_valid),
        .release_walker(release_walker),
        .release_level(release_level),
        .release_all(release_all),
        .install_done_valid(install_done_valid),
        .install_done_walker(install_done_walker),
        .install_done_level(install_done_level),
        .park_valid(park_valid),
        .park_walker(park_walker),
        .park_slot(park_slot),
        .pop_valid(pop_done_valid),
        .pop_slot(pop_done_slot),
        .busy(busy[w]),
        .eligible(eligible[w]),
        .level(level[2*w +: 2]),
        .key(key[37*w +: 37]),
        .lookup_request(lookup_request[w]),
        .reload_request(reload_request[w]),
        .line(line[38*w +: 38]),
        .entry(entry[3*w +: 3]),
        .context_id(context_id[4*w +: 4]),
        .fetch_request(fetch_request[w]),
        .waiting(waiting[w]),
        .discard(discard[w]),
        .fetch_place(fetch_place[9*w +: 9]),
        .exact_valid(exact_valid[w]),
        .consumed(consumed[4*w +: 4]),
        .partial(partial[64*w +: 64]),
        .vpn(vpn[36*w +: 36]),
        .tag(tag[20*w +: 20]),
        .access(access[4*w +: 4]),
        .own_pending(own_pending[w])
      );
    end
  endgenerate

endmodule
