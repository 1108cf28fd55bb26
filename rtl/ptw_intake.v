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
  wire [1:0] push_slot = {push && write_slot, push && !write_slot};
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
      // full after this cycle unless a miss leaves, with the late decision joined last
      miss_ready <= enable && !bist_active && (fire || !(&(slot_valid | push_slot)));
    end
  end

  // miss fields
  wire [35:0] head_vpn = head[35:0];
  wire [3:0] head_context = head[39:36];
  wire [3:0] head_access = head[43:40];
  wire [19:0] head_tag = head[63:44];

  // the allocation in flight stands for its walker, which is written at the end of this cycle
  wire pending_level0 = alloc_valid && alloc_context == head_context && alloc_vpn[35:30] == head_vpn[35:30];
  wire pending_level1 = pending_level0 && alloc_vpn[29:21] == head_vpn[29:21];
  wire pending_level2 = pending_level1 && alloc_vpn[20:12] == head_vpn[20:12];
  wire pending_level3 = pending_level2 && alloc_vpn[11:3] == head_vpn[11:3];

  reg [WALKERS-1:0] pending_onehot;
  integer w;

  always @(*) begin
    for (w = 0; w < WALKERS; w = w + 1) begin
      pending_onehot[w] = alloc_valid && alloc_walker == w[5:0];
    end
  end

  // key compare against every walker, one match vector per level
  wire [WALKERS-1:0] match3;
  wire [WALKERS-1:0] match2;
  wire [WALKERS-1:0] match1;
  wire [WALKERS-1:0] match0;
  wire [2*WALKERS-1:0] leader_level;

  genvar c;
  generate
    for (c = 0; c < WALKERS; c = c + 1) begin : g_compare
      wire [36:0] walker_k = walker_key[37*c +: 37];
      wire [1:0] walker_l = walker_level[2*c +: 2];
      wire level0 = walker_k[36:33] == head_context && walker_k[32:27] == head_vpn[35:30];
      wire level1 = level0 && walker_k[26:18] == head_vpn[29:21];
      wire level2 = level1 && walker_k[17:9] == head_vpn[20:12];
      wire level3 = level2 && walker_k[8:0] == head_vpn[11:3];
      wire mergeable = walker_eligible[c] && !(last_line_valid && last_line_walker == c);

      assign match3[c] = (mergeable && level3) || (pending_onehot[c] && pending_level3);
      assign match2[c] = (walker_eligible[c] && level2 && walker_l <= 2'd2) || (pending_onehot[c] && pending_level2);
      assign match1[c] = (walker_eligible[c] && level1 && walker_l <= 2'd1) || (pending_onehot[c] && pending_level1);
      assign match0[c] = (walker_eligible[c] && level0 && walker_l == 2'd0) || (pending_onehot[c] && pending_level0);
      assign leader_level[2*c +: 2] = pending_onehot[c] ? 2'd0 : walker_l;
    end
  endgenerate

  // lowest index at each level, in parallel
  wire [WALKERS-1:0] first3;
  wire [WALKERS-1:0] first2;
  wire [WALKERS-1:0] first1;
  wire [WALKERS-1:0] first0;
  wire found3;
  wire found2;
  wire found1;
  wire found0;

  ptw_first_one #(.N(WALKERS)) u_first3 (
    .request(match3),
    .first(first3),
    .found(found3)
  );

  ptw_first_one #(.N(WALKERS)) u_first2 (
    .request(match2),
    .first(first2),
    .found(found2)
  );

  ptw_first_one #(.N(WALKERS)) u_first1 (
    .request(match1),
    .first(first1),
    .found(found1)
  );

  ptw_first_one #(.N(WALKERS)) u_first0 (
    .request(match0),
    .first(first0),
    .found(found0)
  );

  reg [5:0] index3;
  reg [5:0] index2;
  reg [5:0] index1;
  reg [5:0] index0;
  reg [1:0] level_at2;
  reg [1:0] level_at1;
  reg [1:0] level_at0;

  always @(*) begin
    index3 = 6'd0;
    index2 = 6'd0;
    index1 = 6'd0;
    index0 = 6'd0;
    level_at2 = 2'd0;
    level_at1 = 2'd0;
    level_at0 = 2'd0;
    for (w = 0; w < WALKERS; w = w + 1) begin
      index3 = index3 | ({6{first3[w]}} & w[5:0]);
      index2 = index2 | ({6{first2[w]}} & w[5:0]);
      index1 = index1 | ({6{first1[w]}} & w[5:0]);
      index0 = index0 | ({6{first0[w]}} & w[5:0]);
      level_at2 = level_at2 | ({2{first2[w]}} & leader_level[2*w +: 2]);
      level_at1 = level_at1 | ({2{first1[w]}} & leader_level[2*w +: 2]);
      level_at0 = level_at0 | ({2{first0[w]}} & leader_level[2*w +: 2]);
    end
  end

  // deepest level decides
  wire any_merge = found3;
  wire any_follow = found2 || found1 || found0;
  wire [5:0] follow_index = found2 ? index2 : (found1 ? index1 : index0);
  wire [1:0] follow_depth = found2 ? 2'd2 : (found1 ? 2'd1 : 2'd0);
  wire [1:0] follow_leader_level = found2 ? level_at2 : (found1 ? level_at1 : level_at0);

  // preselected free walker
  reg [WALKERS-1:0] pick;
  reg [5:0] pick_index;
  reg pick_valid;
  reg [5:0] next_pick_index;
  wire [WALKERS-1:0] next_pick;
  wire next_pick_found;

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

  // decision data loads every cycle without an enable, because every reader qualifies it with
  // merge_valid or alloc_valid
  always @(posedge clk) begin
    merge_walker <= index3;
    merge_tag <= head_tag;
    merge_access <= head_access;
    merge_vpn_low <= head_vpn[2:0];
    alloc_walker <= pick_index;
    alloc_vpn <= head_vpn;
    alloc_context <= head_context;
    alloc_tag <= head_tag;
    alloc_access <= head_access;
    alloc_root <= root_table[32*head_context +: 32];
    alloc_follow <= any_follow;
    alloc_leader <= follow_index;
    alloc_follow_level <= follow_depth;
    alloc_leader_level <= follow_leader_level;
  end

  assign idle = !(|slot_valid) && !merge_valid && !alloc_valid;

endmodule
