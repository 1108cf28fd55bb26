module ptw_intake #(
  parameter WALKERS = 24
) (
  input clk,
  input reset,

  input miss_valid,
  output reg miss_ready,
  input [63:0] miss_data,
  input enable,
  input bist_active,

  input [37*WALKERS-1:0] walker_key,
  input [WALKERS-1:0] walker_eligible,
  input [2*WALKERS-1:0] walker_level,
  input [WALKERS-1:0] walker_busy,
  input [16*32-1:0] root_table,
  input merge_ready,
  input last_line_valid,
  input [5:0] last_line_walker,

  output reg merge_valid,
  output reg [5:0] merge_walker,
  output reg [19:0] merge_tag,
  output reg [3:0] merge_access,
  output reg [2:0] merge_vpn_low,

  output reg alloc_valid,
  output reg [5:0] alloc_walker,
  output reg [35:0] alloc_vpn,
  output reg [3:0] alloc_context,
  output reg [19:0] alloc_tag,
  output reg [3:0] alloc_access,
  output reg [31:0] alloc_root,
  output reg alloc_follow,
  output reg [5:0] alloc_leader,
  output reg [1:0] alloc_follow_level,
  output reg [1:0] alloc_leader_level,

  output idle
);

  // skid buffer at the port
  reg [63:0] slot_data [0:1];
  reg [1:0] slot_valid;
  reg write_slot;
  reg read_slot;
  reg [1:0] slot_valid_next;

  wire push = miss_valid && miss_ready;
  wire head_valid = slot_valid[read_slot];
  wire [63:0] head = slot_data[read_slot];
  wire fire;

  always @(posedge clk) begin
    if (push) begin
      slot_data[write_slot] <= miss_data;
    end
  end

  always @(*) begin
    slot_valid_next = slot_valid;
    if (fire) begin
      slot_valid_next[read_slot] = 1'b0;
    end
    if (push) begin
      slot_valid_next[write_slot] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      miss_ready <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ fire;
      miss_ready <= enable && !bist_active && !(&slot_valid_next);
    end
  end

  // miss fields
  wire [35:0] head_vpn = head[35:0];
  wire [3:0] head_context = head[39:36];
  wire [3:0] head_access = head[43:40];
  wire [19:0] head_tag = head[63:44];

  // key compare against every walker, by level
  wire [WALKERS-1:0] merge_candidate;
  wire [WALKERS-1:0] follow_candidate;
  wire [2*WALKERS-1:0] follow_depth;
  integer w;

  genvar c;
  generate
    for (c = 0; c < WALKERS; c = c + 1) begin : g_compare
      wire [36:0] walker_k = walker_key[37*c +: 37];
      wire [1:0] walker_l = walker_level[2*c +: 2];
      wire level0 = walker_k[36:33] == head_context && walker_k[32:27] == head_vpn[35:30];
      wire level1 = level0 && walker_k[26:18] == head_vpn[29:21];
      wire level2 = level1 && walker_k[17:9] == head_vpn[20:12];
      wire level3 = level2 && walker_k[8:0] == head_vpn[11:3];
      wire deep2 = level2 && walker_l <= 2'd2;
      wire deep1 = level1 && walker_l <= 2'd1;
      wire deep0 = level0 && walker_l == 2'd0;

      assign merge_candidate[c] = walker_eligible[c] && level3 && !(last_line_valid && last_line_walker == c);
      assign follow_candidate[c] = walker_eligible[c] && (deep2 || deep1 || deep0);
      assign follow_depth[2*c +: 2] = deep2 ? 2'd2 : (deep1 ? 2'd1 : 2'd0);
    end
  endgenerate

  // the allocation in flight stands for its walker, which is written at the end of this cycle
  wire pending_level0 = alloc_valid && alloc_context == head_context && alloc_vpn[35:30] == head_vpn[35:30];
  wire pending_level1 = pending_level0 && alloc_vpn[29:21] == head_vpn[29:21];
  wire pending_level2 = pending_level1 && alloc_vpn[20:12] == head_vpn[20:12];
  wire pending_level3 = pending_level2 && alloc_vpn[11:3] == head_vpn[11:3];
  wire [1:0] pending_depth = pending_level2 ? 2'd2 : (pending_level1 ? 2'd1 : 2'd0);

  // first candidates
  wire [WALKERS-1:0] merge_first;
  wire merge_found;
  wire [WALKERS-1:0] follow_first;
  wire follow_found;

  ptw_first_one #(.N(WALKERS)) u_merge_first (
    .request(merge_candidate),
    .first(merge_first),
    .found(merge_found)
  );

  ptw_first_one #(.N(WALKERS)) u_follow_first (
    .request(follow_candidate),
    .first(follow_first),
    .found(follow_found)
  );

  reg [5:0] merge_index;
  reg [5:0] follow_index;
  reg [1:0] follow_index_depth;
  reg [1:0] follow_index_level;

  always @(*) begin
    merge_index = 6'd0;
    follow_index = 6'd0;
    follow_index_depth = 2'd0;
    follow_index_level = 2'd0;
    for (w = 0; w < WALKERS; w = w + 1) begin
      merge_index = merge_index | ({6{merge_first[w]}} & w[5:0]);
      follow_index = follow_index | ({6{follow_first[w]}} & w[5:0]);
      follow_index_depth = follow_index_depth | ({2{follow_first[w]}} & follow_depth[2*w +: 2]);
      follow_index_level = follow_index_level | ({2{follow_first[w]}} & walker_level[2*w +: 2]);
    end
  end

  // preselected free walker
  reg [WALKERS-1:0] pick;
  reg [5:0] pick_index;
  reg pick_valid;
  reg [WALKERS-1:0] pending_onehot;
  reg [5:0] next_pick_index;
  wire [WALKERS-1:0] next_pick;
  wire next_pick_found;

  always @(*) begin
    for (w = 0; w < WALKERS; w = w + 1) begin
      pending_onehot[w] = alloc_valid && alloc_walker == w[5:0];
    end
  end

  ptw_first_one #(.N(WALKERS)) u_free_first (
    .request(~walker_busy & ~pick & ~pending_onehot),
    .first(next_pick),
    .found(next_pick_found)
  );

  always @(*) begin
    next_pick_index = 6'd0;
    for (w = 0; w < WALKERS; w = w + 1) begin
      next_pick_index = next_pick_index | ({6{next_pick[w]}} & w[5:0]);
    end
  end

  // merge or allocate
  wire any_merge = merge_found || pending_level3;
  wire any_follow = follow_found || pending_level0;
  wire fire_merge = head_valid && any_merge && merge_ready;
  wire fire_alloc = head_valid && !any_merge && pick_valid;

  assign fire = fire_merge || fire_alloc;

  always @(posedge clk) begin
    if (reset) begin
      pick <= {WALKERS{1'b0}};
      pick_valid <= 1'b0;
    end else if (fire_alloc || !pick_valid) begin
      pick <= next_pick;
      pick_valid <= next_pick_found;
    end
  end

  always @(posedge clk) begin
    if (fire_alloc || !pick_valid) begin
      pick_index <= next_pick_index;
    end
  end

  // decision registers
  always @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      alloc_valid <= 1'b0;
    end else begin
      merge_valid <= fire_merge;
      alloc_valid <= fire_alloc;
    end
  end

  always @(posedge clk) begin
    if (fire_merge) begin
      merge_walker <= merge_found ? merge_index : alloc_walker;
      merge_tag <= head_tag;
      merge_access <= head_access;
      merge_vpn_low <= head_vpn[2:0];
    end
  end

  always @(posedge clk) begin
    if (fire_alloc) begin
      alloc_walker <= pick_index;
      alloc_vpn <= head_vpn;
      alloc_context <= head_context;
      alloc_tag <= head_tag;
      alloc_access <= head_access;
      alloc_root <= root_table[32*head_context +: 32];
      alloc_follow <= any_follow;
      alloc_leader <= follow_found ? follow_index : alloc_walker;
      alloc_follow_level <= follow_found ? follow_index_depth : pending_depth;
      alloc_leader_level <= follow_found ? follow_index_level : 2'd0;
    end
  end

  assign idle = !(|slot_valid) && !merge_valid && !alloc_valid;

endmodule
