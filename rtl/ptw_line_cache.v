module ptw_line_cache #(
  parameter WALKERS = 24
) (
  input clk,
  input reset,
  input scan_en,

  input [WALKERS-1:0] walker_lookup_request,
  input [WALKERS-1:0] walker_reload_request,
  input [38*WALKERS-1:0] walker_line,
  input [3*WALKERS-1:0] walker_entry,
  input [2*WALKERS-1:0] walker_level,
  input [4*WALKERS-1:0] walker_context,
  input [36*WALKERS-1:0] walker_vpn,
  input [20*WALKERS-1:0] walker_tag,
  input [4*WALKERS-1:0] walker_access,
  input [WALKERS-1:0] walker_own_pending,
  input [WALKERS-1:0] abort,
  input alloc_valid,
  input [5:0] alloc_walker,
  input [16*32-1:0] root_table,

  output [WALKERS-1:0] lookup_grant,
  output reload_valid,
  output [5:0] reload_walker,
  output [31:0] reload_root,
  output miss_valid,
  output [5:0] miss_walker,
  output [5:0] miss_set,
  output [1:0] miss_way,
  output miss_cached,
  output lookup_retry_valid,
  output [5:0] lookup_retry_walker,
  output advance_valid,
  output [5:0] advance_walker,
  output [31:0] advance_base,
  output complete_valid,
  output [5:0] complete_walker,
  output consume_retry_valid,
  output [5:0] consume_retry_walker,
  output consume_valid,
  output [5:0] consume_walker,
  output [1:0] consume_level,
  output consume_all,
  output install_valid,
  output [5:0] install_walker,
  output [1:0] install_level,
  output park_valid,
  output [5:0] park_walker,
  output [1:0] park_slot,
  output pop_valid,
  output [1:0] pop_slot,
  output last_line_valid,
  output [5:0] last_line_walker,

  output cmp_valid,
  output [5:0] cmp_walker,
  output cmp_own_pending,
  output [19:0] cmp_tag,
  output [3:0] cmp_access,
  output [35:0] cmp_vpn,
  output [3:0] cmp_fault,
  output [8*37-1:0] cmp_entries,
  input cmp_ready,
  input [2:0] cmp_free,

  input fill_request,
  input fill_needs_credit,
  output fill_hold,
  input fill_write,
  input fill_release,
  input [5:0] fill_set,
  input [1:0] fill_way,
  input [511:0] fill_data,
  input [37:0] fill_line,
  input [5:0] fill_walker,
  input [1:0] fill_level,
  output install_room,
  input fill_slot_valid,
  input [5:0] fill_slot_walker,
  input [1:0] fill_slot_level,
  input [2:0] fill_slot_entry,
  input fill_slot_error,
  input fill_slot_installed,
  input [8*37-1:0] fill_slot_entries,

  input [7:0] snoop_read_set,
  output [1:0] snoop_read_valid,
  input snoop_clear,
  input [7:0] snoop_clear_set,
  input snoop_clear_way,
  input [1:0] snoop_clear_cache_way,
  input snoop_cancel_valid,
  input [37:0] snoop_cancel_line,
  input [2:0] snoop_stage_valid,
  input [3*8-1:0] snoop_stage_set,
  input filter_free,
  output filter_write,
  output [7:0] filter_write_set,
  output filter_write_way,
  output [33:0] filter_write_data,

  input bist_active,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  input bist_end,
  output [4:0] bist_fail,

  output idle
);

  integer w;
  integer k;

  // line state: valid, way reserved, filter entry of each cached line, filter valid
  reg [255:0] line_valid;
  reg [255:0] way_reserved;
  reg [2:0] filter_link [0:255];
  reg [511:0] filter_valid;
  reg [255:0] filter_recent;

  // L0: pick one requesting walker
  wire [WALKERS-1:0] grant;
  wire grant_found;

  ptw_round_robin #(.N(WALKERS)) u_lookup_arbiter (
    .clk(clk),
    .reset(reset),
    .request(walker_lookup_request),
    .advance(1'b1),
    .grant(grant),
    .found(grant_found)
  );

  assign lookup_grant = grant;

  reg [5:0] granted_walker;
  reg [37:0] granted_line;
  reg [2:0] granted_entry;
  reg [1:0] granted_level;
  reg [3:0] granted_context;
  reg granted_reload;
  reg granted_abort;

  always @(*) begin
    granted_walker = 6'd0;
    granted_line = 38'd0;
    granted_entry = 3'd0;
    granted_level = 2'd0;
    granted_context = 4'd0;
    granted_reload = 1'b0;
    granted_abort = 1'b0;
    for (w = 0; w < WALKERS; w = w + 1) begin
      granted_walker = granted_walker | ({6{grant[w]}} & w[5:0]);
      granted_line = granted_line | ({38{grant[w]}} & walker_line[38*w +: 38]);
      granted_entry = granted_entry | ({3{grant[w]}} & walker_entry[3*w +: 3]);
      granted_level = granted_level | ({2{grant[w]}} & walker_level[2*w +: 2]);
      granted_context = granted_context | ({4{grant[w]}} & walker_context[4*w +: 4]);
      granted_reload = granted_reload | (grant[w] & walker_reload_request[w]);
      granted_abort = granted_abort | (grant[w] & abort[w]);
    end
  end

  // L1: tag row read, or root read for a restarted walk
  reg l1_valid;
  reg [5:0] l1_walker;
  reg [37:0] l1_line;
  reg [2:0] l1_entry;
  reg [1:0] l1_level;
  reg [3:0] l1_context;
  reg l1_reload;

  always @(posedge clk) begin
    if (reset) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= grant_found && !granted_abort;
    end
  end

  always @(posedge clk) begin
    if (grant_found) begin
      l1_walker <= granted_walker;
      l1_line <= granted_line;
      l1_entry <= granted_entry;
      l1_level <= granted_level;
      l1_context <= granted_context;
      l1_reload <= granted_reload;
    end
  end

  wire [63:0] abort_wide = {{(64-WALKERS){1'b0}}, abort};
  wire l1_kill = abort_wide[l1_walker];
  wire l1_lookup = l1_valid && !l1_reload;

  assign reload_valid = l1_valid && l1_reload && !l1_kill;
  assign reload_walker = l1_walker;
  assign reload_root = root_table[32*l1_context +: 32];

  // L2: tag compare, hit or victim
  reg l2_valid;
  reg [5:0] l2_walker;
  reg [37:0] l2_line;
  reg [2:0] l2_entry;
  reg [1:0] l2_level;
  wire [255:0] tag_row;

  always @(posedge clk) begin
    if (reset) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_lookup && !l1_kill;
    end
  end

  always @(posedge clk) begin
    if (l1_lookup) begin
      l2_walker <= l1_walker;
      l2_line <= l1_line;
      l2_entry <= l1_entry;
      l2_level <= l1_level;
    end
  end

  wire [5:0] l2_set = l2_line[5:0];
  wire [3:0] l2_valid_ways = line_valid[4*l2_set +: 4];
  wire [3:0] l2_reserved_ways = way_reserved[4*l2_set +: 4];
  wire [1:0] l2_pointer = tag_row[129:128];
  reg [3:0] hit_ways;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      hit_ways[k] = l2_valid_ways[k] && tag_row[32*k +: 32] == l2_line[37:6];
    end
  end

  wire l2_hit = |hit_ways;
  wire [1:0] hit_way = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};
  wire l2_go = l2_valid && !abort_wide[l2_walker];
  wire commit_ok;
  wire fill_forced;

  // hits go first on the data macros, and a leaf line is read only with room for its completion
  wire data_read = l2_valid && l2_hit && !fill_forced && (l2_level != 2'd3 || commit_ok);

  // victim from the row pointer, skipping reserved ways
  wire [3:0] free_ways = ~l2_reserved_ways;
  reg [2:0] free_rotated;

  always @(*) begin
    case (l2_pointer)
      2'd0: free_rotated = free_ways[2:0];
      2'd1: free_rotated = free_ways[3:1];
      2'd2: free_rotated = {free_ways[0], free_ways[3:2]};
      default: free_rotated = {free_ways[1:0], free_ways[3]};
    endcase
  end

  wire [1:0] victim_step = free_rotated[0] ? 2'd0 : (free_rotated[1] ? 2'd1 : (free_rotated[2] ? 2'd2 : 2'd3));
  wire victim_found = |free_ways;
  wire [1:0] victim_way = l2_pointer + victim_step;

  // a line that waits in the install buffer is not read again: its lookup parks until that install ends
  wire line_installing;

  assign miss_valid = l2_go && !l2_hit && !line_installing;
  assign miss_walker = l2_walker;
  assign miss_set = l2_set;
  assign miss_way = victim_way;
  assign miss_cached = victim_found;

  // a hit that does not read the data macros repeats its lookup from L0
  assign lookup_retry_valid = l2_go && l2_hit && !data_read;
  assign lookup_retry_walker = l2_walker;

  // fill arbitration: the head beat waits in the R skid buffer while a hit reads, and takes the data
  // macros from the hits after fifteen cycles of waiting, so that a run of hits cannot starve it
  reg [3:0] fill_wait;
  wire fill_credit = !fill_needs_credit || commit_ok;
  wire fill_go = fill_request && fill_credit && !data_read;

  assign fill_forced = fill_request && fill_credit && (&fill_wait);
  assign fill_hold = fill_request && !fill_go;

  always @(posedge clk) begin
    if (reset || !fill_request || fill_go) begin
      fill_wait <= 4'd0;
    end else if (fill_credit) begin
      fill_wait <= fill_wait + 4'd1;
    end
  end

  // data macros: a fill cycle never reads
  wire data_ce = fill_write || data_read;
  wire [7:0] data_address = data_read ? {l2_set, hit_way} : {fill_set, fill_way};
  wire [511:0] data_row;
  wire [3:0] data_fail;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_data
      ptw_sram_256x128 u_data (
        .clk(clk),
        .ce(data_ce),
        .we(fill_write),
        .addr(data_address),
        .wdata(fill_data[128*q +: 128]),
        .rdata(data_row[128*q +: 128]),
        .bist_active(bist_active),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_fail(data_fail[q])
      );
    end
  endgenerate

  // L3: data out, entry fields of the whole line
  reg l3_valid;
  reg [5:0] l3_walker;
  reg [2:0] l3_entry;
  reg [1:0] l3_level;
  reg [8*37-1:0] read_entries;

  always @(posedge clk) begin
    if (reset) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= data_read && l2_go;
    end
  end

  always @(posedge clk) begin
    if (data_read) begin
      l3_walker <= l2_walker;
      l3_entry <= l2_entry;
      l3_level <= l2_level;
    end
  end

  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      read_entries[37*k +: 37] = {data_row[64*k], data_row[64*k+1 +: 4], data_row[64*k+12 +: 32]};
    end
  end

  wire slot_valid = l3_valid || fill_slot_valid;
  wire [5:0] slot_walker = fill_slot_valid ? fill_slot_walker : l3_walker;

  // L4: entry select, walker update, completion
  reg l4_valid;
  reg [5:0] l4_walker;
  reg [2:0] l4_entry;
  reg [1:0] l4_level;
  reg l4_from_fill;
  reg l4_installed;
  reg l4_error;
  reg [8*37-1:0] l4_entries;
  wire entries_clock;

  always @(posedge clk) begin
    if (reset) begin
      l4_valid <= 1'b0;
    end else begin
      l4_valid <= slot_valid && !abort_wide[slot_walker];
    end
  end

  always @(posedge clk) begin
    if (slot_valid) begin
      l4_walker <= slot_walker;
      l4_entry <= fill_slot_valid ? fill_slot_entry : l3_entry;
      l4_level <= fill_slot_valid ? fill_slot_level : l3_level;
      l4_from_fill <= fill_slot_valid;
      l4_installed <= fill_slot_installed;
      l4_error <= fill_slot_valid && fill_slot_error;
    end
  end

  ptw_clock_gate u_entries_gate (
    .clk(clk),
    .enable(slot_valid),
    .test_enable(scan_en),
    .gated_clk(entries_clock)
  );

  always @(posedge entries_clock) begin
    l4_entries <= fill_slot_valid ? fill_slot_entries : read_entries;
  end

  wire present = l4_entries[37*l4_entry + 36];
  wire [31:0] next_base = l4_entries[37*l4_entry +: 32];
  wire leaf = l4_level == 2'd3;
  wire l4_go = l4_valid && !abort_wide[l4_walker];
  wire walk_fault = l4_error || (!present && !leaf);
  wire needs_completion = leaf || walk_fault;
  wire [3:0] fault_code = l4_error ? 4'h8 : (walk_fault ? {2'b01, l4_level} : 4'h0);

  assign advance_valid = l4_go && !needs_completion;
  assign advance_walker = l4_walker;
  assign advance_base = next_base;
  // completion room: leaf lines and bus errors hold room from their hit or fill on, so they are
  // never refused here, and a fault found at L4 takes only room that nothing in flight holds
  wire l3_credit = (l3_valid && l3_level == 2'd3) || (fill_slot_valid && (fill_slot_level == 2'd3 || fill_slot_error));
  wire l4_credit = l4_valid && (leaf || l4_error);
  wire found_fault = l4_valid && !leaf && !l4_error && !present;
  wire found_fault_room = cmp_free > {2'd0, l3_credit};
  wire [2:0] room_held = {2'd0, l3_credit} + {2'd0, l4_credit} + {2'd0, found_fault && found_fault_room};
  wire completion_room = cmp_ready && (leaf || l4_error || found_fault_room);

  assign commit_ok = cmp_free > room_held;
  assign complete_valid = l4_go && needs_completion && completion_room;
  assign complete_walker = l4_walker;
  assign consume_retry_valid = l4_go && needs_completion && !completion_room;
  assign consume_retry_walker = l4_walker;

  // followers wait for a fetched line until its install ends
  assign consume_valid = (advance_valid && !(l4_from_fill && l4_installed)) || (complete_valid && walk_fault);
  assign consume_walker = l4_walker;
  assign consume_level = l4_level;
  assign consume_all = walk_fault;

  // a walk that consumes its leaf line or faults takes no merge decided in this cycle
  assign last_line_valid = l4_valid && needs_completion;
  assign last_line_walker = l4_walker;

  assign cmp_valid = complete_valid;
  assign cmp_walker = l4_walker;
  assign cmp_fault = fault_code;
  assign cmp_entries = l4_entries;

  reg [35:0] owner_vpn;
  reg [19:0] owner_tag;
  reg [3:0] owner_access;
  reg owner_own_pending;

  always @(*) begin
    owner_vpn = 36'd0;
    owner_tag = 20'd0;
    owner_access = 4'd0;
    owner_own_pending = 1'b0;
    for (w = 0; w < WALKERS; w = w + 1) begin
      owner_vpn = owner_vpn | ({36{l4_walker == w[5:0]}} & walker_vpn[36*w +: 36]);
      owner_tag = owner_tag | ({20{l4_walker == w[5:0]}} & walker_tag[20*w +: 20]);
      owner_access = owner_access | ({4{l4_walker == w[5:0]}} & walker_access[4*w +: 4]);
      owner_own_pending = owner_own_pending | (l4_walker == w[5:0] && walker_own_pending[w]);
    end
  end

  assign cmp_vpn = owner_vpn;
  assign cmp_tag = owner_tag;
  assign cmp_access = owner_access;
  assign cmp_own_pending = owner_own_pending;

  // install buffer
  reg [37:0] install_line_q [0:3];
  reg [1:0] install_way_q [0:3];
  reg [5:0] install_walker_q [0:3];
  reg [1:0] install_level_q [0:3];
  reg [1:0] install_age [0:3];
  reg [3:0] install_used;
  reg [3:0] install_cancelled;
  reg [3:0] install_orphan;
  reg [1:0] install_head;
  reg [1:0] install_tail;
  reg [1:0] install_phase;
  reg [4:0] install_wait;
  reg [129:0] held_row;

  localparam [1:0] NEED_READ = 2'd0;
  localparam [1:0] READING = 2'd1;
  localparam [1:0] HOLDING = 2'd2;

  wire [37:0] head_line = install_line_q[install_head];
  wire [1:0] head_way = install_way_q[install_head];
  wire [5:0] head_set = head_line[5:0];
  wire [7:0] head_filter_set = head_line[7:0];
  wire head_used = install_used[install_head];
  wire head_cancelled = install_cancelled[install_head];
  wire head_armed = install_age[install_head] == 2'd0;
  wire tag_free = !l1_lookup;

  assign install_room = !(&install_used);

  // a duplicate already valid in another way drops the install
  wire [3:0] head_valid_ways = line_valid[4*head_set +: 4];
  reg [3:0] duplicate_ways;
  reg [3:0] evict_ways;
  wire [1:0] head_filter_valid = filter_valid[2*head_filter_set +: 2];
  wire head_filter_full = &head_filter_valid;
  wire head_filter_way = !head_filter_valid[0] ? 1'b0 : (!head_filter_valid[1] ? 1'b1 : !filter_recent[head_filter_set]);

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      duplicate_ways[k] = head_valid_ways[k] && k[1:0] != head_way && held_row[32*k +: 32] == head_line[37:6];
      evict_ways[k] = head_filter_full && head_valid_ways[k] && filter_link[4*head_set + k] == {head_line[7:6], head_filter_way};
    end
  end

  // no filter write or valid set while a snoop to the same filter set is in S1 to S3
  reg head_blocked;

  always @(*) begin
    head_blocked = 1'b0;
    for (k = 0; k < 3; k = k + 1) begin
      head_blocked = head_blocked | (snoop_stage_valid[k] && snoop_stage_set[8*k +: 8] == head_filter_set);
    end
  end

  wire head_timeout = &install_wait;
  wire install_read = head_used && !head_cancelled && install_phase == NEED_READ && tag_free;
  wire install_ready = head_used && !head_cancelled && install_phase == HOLDING && head_armed;
  wire install_duplicate = install_ready && (|duplicate_ways);
  wire install_write = install_ready && !(|duplicate_ways) && tag_free && filter_free && !head_blocked && !head_timeout;
  wire install_drop = head_used && head_armed && (head_cancelled || install_duplicate || head_timeout) && !install_write;
  wire install_pop = install_write || install_drop;
  wire [1:0] evict_way = {evict_ways[3] | evict_ways[2], evict_ways[3] | evict_ways[1]};

  always @(posedge clk) begin
    if (reset || bist_end) begin
      install_used <= 4'd0;
      install_head <= 2'd0;
      install_tail <= 2'd0;
      install_phase <= NEED_READ;
      install_wait <= 5'd0;
    end else begin
      for (k = 0; k < 4; k = k + 1) begin
        if (fill_write && install_tail == k[1:0]) begin
          install_used[k] <= 1'b1;
        end else if (install_pop && install_head == k[1:0]) begin
          install_used[k] <= 1'b0;
        end
      end

      if (fill_write) begin
        install_tail <= install_tail + 2'd1;
      end

      if (install_pop) begin
        install_head <= install_head + 2'd1;
        install_phase <= NEED_READ;
        install_wait <= 5'd0;
      end else begin
        if (install_read) begin
          install_phase <= READING;
        end else if (install_phase == READING) begin
          install_phase <= HOLDING;
        end

        if (head_used && !head_timeout) begin
          install_wait <= install_wait + 5'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (fill_write && install_tail == k[1:0]) begin
        install_cancelled[k] <= 1'b0;
        install_age[k] <= 2'd2;
      end else begin
        if (snoop_cancel_valid && install_line_q[k] == snoop_cancel_line) begin
          install_cancelled[k] <= 1'b1;
        end
        if (install_age[k] != 2'd0) begin
          install_age[k] <= install_age[k] - 2'd1;
        end
      end
    end
  end

  // an install outlives its walk when the walker is aborted or given a new walk, and then releases no follower
  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (fill_write && install_tail == k[1:0]) begin
        install_orphan[k] <= 1'b0;
      end else if ((alloc_valid && alloc_walker == install_walker_q[k]) || abort_wide[install_walker_q[k]]) begin
        install_orphan[k] <= 1'b1;
      end
    end
  end

  wire head_orphan = install_orphan[install_head] || (alloc_valid && alloc_walker == install_walker) || abort_wide[install_walker];

  always @(posedge clk) begin
    if (fill_write) begin
      install_line_q[install_tail] <= fill_line;
      install_way_q[install_tail] <= fill_way;
      install_walker_q[install_tail] <= fill_walker;
      install_level_q[install_tail] <= fill_level;
    end
  end

  always @(posedge clk) begin
    if (install_phase == READING) begin
      held_row <= tag_row[129:0];
    end
  end

  assign install_valid = install_pop && !head_orphan;

  // a parked lookup waits on the oldest entry that holds its line
  reg [3:0] waited_slots;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      waited_slots[k] = install_used[k] && !install_cancelled[k] && install_line_q[k] == l2_line;
    end
  end

  wire [7:0] waited_twice = {waited_slots, waited_slots};
  wire [2:0] waited_from_head = waited_twice[install_head +: 3];
  wire [1:0] waited_step = waited_from_head[0] ? 2'd0 : (waited_from_head[1] ? 2'd1 : (waited_from_head[2] ? 2'd2 : 2'd3));

  assign line_installing = |waited_slots;
  assign park_valid = l2_go && !l2_hit && line_installing;
  assign park_walker = l2_walker;
  assign park_slot = install_head + waited_step;
  assign pop_valid = install_pop;
  assign pop_slot = install_head;
  assign install_walker = install_walker_q[install_head];
  assign install_level = install_level_q[install_head];

  // tag macro: lookups first, installs in free cycles
  reg [255:0] written_row;

  integer way;
  always @(*) begin
    written_row = {126'd0, head_way + 2'd1, held_row[127:0]};
    for (way = 0; way < 4; way = way + 1) begin
      if (head_way == way[1:0])
        written_row[32*way +: 32] = head_line[37:6];
    end
  end

  wire tag_fail;

  ptw_sram_64x256 u_tag (
    .clk(clk),
    .ce(l1_lookup || install_read || install_write),
    .we(install_write),
    .addr(l1_lookup ? l1_line[5:0] : head_set),
    .wdata(written_row),
    .rdata(tag_row),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(tag_fail)
  );

  assign bist_fail = {tag_fail, data_fail};

  // filter entry: line address above the filter set, and the cache way
  assign filter_write = install_write;
  assign filter_write_set = head_filter_set;
  assign filter_write_way = head_filter_way;
  assign filter_write_data = {2'b00, head_way, head_line[37:8]};

  // valid and filter valid: sets win over clears, so a stale clear never hides a new line
  wire [7:0] fill_place = {fill_set, fill_way};
  wire [7:0] head_place = {head_set, head_way};
  wire [7:0] evict_place = {head_set, evict_way};
  wire [7:0] snoop_place = {snoop_clear_set[5:0], snoop_clear_cache_way};
  wire [2:0] refilled_link = filter_link[fill_place];
  wire refilled_valid = line_valid[fill_place];
  wire [8:0] refilled_filter = {refilled_link[2:1], fill_set, refilled_link[0]};
  wire [8:0] install_filter = {head_filter_set, head_filter_way};
  wire [8:0] snoop_filter = {snoop_clear_set, snoop_clear_way};

  wire [255:0] valid_set;
  wire [255:0] valid_clear_fill;
  wire [255:0] valid_clear_evict;
  wire [255:0] valid_clear_snoop;
  wire [511:0] filter_set_mask;
  wire [511:0] filter_clear_fill;
  wire [511:0] filter_clear_snoop;

  ptw_decode #(.WIDTH(8)) u_valid_set (
    .enable(install_write),
    .index(head_place),
    .select(valid_set)
  );

  ptw_decode #(.WIDTH(8)) u_valid_clear_fill (
    .enable(fill_write),
    .index(fill_place),
    .select(valid_clear_fill)
  );

  ptw_decode #(.WIDTH(8)) u_valid_clear_evict (
    .enable(install_write && (|evict_ways)),
    .index(evict_place),
    .select(valid_clear_evict)
  );

  ptw_decode #(.WIDTH(8)) u_valid_clear_snoop (
    .enable(snoop_clear),
    .index(snoop_place),
    .select(valid_clear_snoop)
  );

  ptw_decode #(.WIDTH(9)) u_filter_set (
    .enable(install_write),
    .index(install_filter),
    .select(filter_set_mask)
  );

  ptw_decode #(.WIDTH(9)) u_filter_clear_fill (
    .enable(fill_write && refilled_valid),
    .index(refilled_filter),
    .select(filter_clear_fill)
  );

  ptw_decode #(.WIDTH(9)) u_filter_clear_snoop (
    .enable(snoop_clear),
    .index(snoop_filter),
    .select(filter_clear_snoop)
  );

  wire [255:0] valid_clear = valid_clear_fill | valid_clear_evict | valid_clear_snoop;
  wire [511:0] filter_clear = filter_clear_fill | filter_clear_snoop;

  always @(posedge clk) begin
    if (reset || bist_end) begin
      line_valid <= 256'd0;
      filter_valid <= 512'd0;
    end else begin
      line_valid <= (line_valid & ~valid_clear) | valid_set;
      filter_valid <= (filter_valid & ~filter_clear) | filter_set_mask;
    end
  end

  always @(posedge clk) begin
    if (install_write) begin
      filter_link[head_place] <= {head_line[7:6], head_filter_way};
    end
  end

  // a full filter set evicts the way written less recently
  always @(posedge clk) begin
    if (reset || bist_end) begin
      filter_recent <= 256'd0;
    end else if (install_write) begin
      filter_recent[head_filter_set] <= head_filter_way;
    end
  end

  // way reservations from miss to install
  wire [255:0] reserve_set;
  wire [255:0] reserve_clear_fill;
  wire [255:0] reserve_clear_install;

  ptw_decode #(.WIDTH(8)) u_reserve_set (
    .enable(miss_valid && victim_found),
    .index({l2_set, victim_way}),
    .select(reserve_set)
  );

  ptw_decode #(.WIDTH(8)) u_reserve_clear_fill (
    .enable(fill_release),
    .index(fill_place),
    .select(reserve_clear_fill)
  );

  ptw_decode #(.WIDTH(8)) u_reserve_clear_install (
    .enable(install_pop),
    .index(head_place),
    .select(reserve_clear_install)
  );

  always @(posedge clk) begin
    if (reset) begin
      way_reserved <= 256'd0;
    end else begin
      way_reserved <= (way_reserved & ~reserve_clear_fill & ~reserve_clear_install) | reserve_set;
    end
  end

  assign snoop_read_valid = filter_valid[2*snoop_read_set +: 2];

  assign idle = !l1_valid && !l2_valid && !l3_valid && !l4_valid && !(|install_used);

endmodule
