module ptw_walker #(
  parameter [5:0] INDEX = 6'd0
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

  input lookup_grant,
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

  input ar_grant,
  input beat_valid,
  input [5:0] beat_walker,

  input own_sent_valid,
  input [5:0] own_sent_walker,
  input done_valid,
  input [5:0] done_walker,

  input abort,
  input [63:0] abort_last,
  input release_valid,
  input [5:0] release_walker,
  input [1:0] release_level,
  input release_all,
  input install_done_valid,
  input [5:0] install_done_walker,
  input [1:0] install_done_level,
  input park_valid,
  input [5:0] park_walker,
  input [1:0] park_slot,
  input pop_valid,
  input [1:0] pop_slot,

  output busy,
  output eligible,
  output [1:0] level,
  output [36:0] key,
  output lookup_request,
  output reload_request,
  output [37:0] line,
  output [2:0] entry,
  output [3:0] context_id,
  output fetch_request,
  output waiting,
  output discard,
  output [8:0] fetch_place,
  output exact_valid,
  output [3:0] consumed,
  output [63:0] partial,
  output [35:0] vpn,
  output [19:0] tag,
  output [3:0] access,
  output own_pending
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] FOLLOW = 3'd1;
  localparam [2:0] RELOAD = 3'd2;
  localparam [2:0] REQUEST = 3'd3;
  localparam [2:0] LOOKUP = 3'd4;
  localparam [2:0] FETCH = 3'd5;
  localparam [2:0] WAIT = 3'd6;
  localparam [2:0] LEAF = 3'd7;

  reg [2:0] state;
  reg discard_read;
  reg [1:0] walk_level;
  reg [3:0] consumed_levels;
  reg based;
  reg own_reply_pending;
  reg [5:0] leader;
  reg [1:0] follow_level;
  reg linked;
  reg [2:0] leader_ready;
  reg parked;

  reg [3:0] walk_context;
  reg [35:0] walk_vpn;
  reg [19:0] walk_tag;
  reg [3:0] walk_access;

  reg [31:0] table_base;
  reg [15:0] partial_line [0:3];
  reg [8:0] fetch_place_q;

  // events for this walker
  wire alloc_here = alloc_valid && alloc_walker == INDEX;
  wire reload_here = reload_valid && reload_walker == INDEX;
  wire miss_here = miss_valid && miss_walker == INDEX;
  // a parked lookup keeps its install slot in the fetch place, which is free while the walk has no read,
  // and is repeated once that install has ended
  wire wake_here = parked && pop_valid && pop_slot == fetch_place_q[1:0];
  wire retry_here = (lookup_retry_valid && lookup_retry_walker == INDEX) || (consume_retry_valid && consume_retry_walker == INDEX) || wake_here;
  wire advance_here = advance_valid && advance_walker == INDEX;
  wire complete_here = complete_valid && complete_walker == INDEX;
  wire beat_here = beat_valid && beat_walker == INDEX;
  wire own_sent_here = own_sent_valid && own_sent_walker == INDEX;
  wire done_here = done_valid && done_walker == INDEX;
  wire consume_here = advance_here || complete_here;
  wire abort_here = abort && state != IDLE && !done_here;
  wire park_here = park_valid && park_walker == INDEX;

  // leader progress, checked against a link being set up as well: a follower looks up a level that it
  // shares with its leader only once the leader has consumed that level's line, and walks on alone past it
  wire [5:0] link_leader = alloc_here ? alloc_leader : leader;
  wire [1:0] link_level = alloc_here ? alloc_follow_level : follow_level;
  wire leader_event = release_valid && release_walker == link_leader;
  wire leader_install = install_done_valid && install_done_walker == link_leader;
  wire leader_gone = (leader_event && release_all) || abort_last[link_leader] || (done_valid && done_walker == link_leader);
  wire [2:0] initial_ready = {alloc_leader_level == 2'd3, alloc_leader_level[1], alloc_leader_level != 2'd0};
  wire [2:0] ready_event;

  assign ready_event[0] = (leader_event && release_level == 2'd0) || (leader_install && install_done_level == 2'd0);
  assign ready_event[1] = (leader_event && release_level == 2'd1) || (leader_install && install_done_level == 2'd1);
  assign ready_event[2] = (leader_event && release_level == 2'd2) || (leader_install && install_done_level == 2'd2);

  wire [3:0] ready_now = {1'b1, (alloc_here ? initial_ready : leader_ready) | ready_event};
  wire linked_now = (alloc_here ? alloc_follow : linked) && !leader_gone;
  wire [1:0] start_level = alloc_here ? 2'd0 : walk_level;
  wire [1:0] next_level = walk_level + 2'd1;
  wire start_free = !linked_now || start_level > link_level || ready_now[start_level];
  wire next_free = !linked_now || next_level > link_level || ready_now[next_level];

  // current line
  reg [8:0] level_index;

  always @(*) begin
    case (walk_level)
      2'd0: level_index = walk_vpn[35:27];
      2'd1: level_index = walk_vpn[26:18];
      2'd2: level_index = walk_vpn[17:9];
      default: level_index = walk_vpn[8:0];
    endcase
  end

  wire [37:0] current_line = {table_base, level_index[8:3]};
  wire restart = abort_here && state != FETCH && state != WAIT;
  wire discard_ends = beat_here && (discard_read || abort);

  // state
  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (done_here) begin
      state <= IDLE;
    end else if (alloc_here) begin
      state <= start_free ? REQUEST : FOLLOW;
    end else if (restart) begin
      state <= RELOAD;
    end else begin
      case (state)
        FOLLOW: begin
          if (start_free) begin
            state <= REQUEST;
          end
        end
        RELOAD: begin
          if (lookup_grant) begin
            state <= LOOKUP;
          end
        end
        REQUEST: begin
          if (lookup_grant) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (reload_here || retry_here) begin
            state <= REQUEST;
          end else if (advance_here) begin
            state <= next_free ? REQUEST : FOLLOW;
          end else if (miss_here) begin
            state <= FETCH;
          end else if (complete_here) begin
            state <= LEAF;
          end
        end
        FETCH: begin
          if (ar_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (discard_ends) begin
            state <= RELOAD;
          end else if (beat_here) begin
            state <= LOOKUP;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // parked until the install of the current line ends; an abort in the same cycle wins
  always @(posedge clk) begin
    if (reset) begin
      parked <= 1'b0;
    end else if (abort_here || wake_here) begin
      parked <= 1'b0;
    end else if (park_here) begin
      parked <= 1'b1;
    end
  end

  // walk control
  always @(posedge clk) begin
    if (alloc_here) begin
      discard_read <= 1'b0;
      walk_level <= 2'd0;
      consumed_levels <= 4'd0;
      based <= 1'b1;
      own_reply_pending <= 1'b1;
      leader <= alloc_leader;
      follow_level <= alloc_follow_level;
      linked <= alloc_follow && !leader_gone;
      leader_ready <= initial_ready | ready_event;
    end else begin
      if (restart || discard_ends || leader_gone) begin
        linked <= 1'b0;
      end
      leader_ready <= leader_ready | ready_event;

      if (discard_ends) begin
        discard_read <= 1'b0;
      end else if (abort_here && !beat_here && (state == FETCH || state == WAIT)) begin
        discard_read <= 1'b1;
      end

      if (restart || discard_ends || reload_here) begin
        walk_level <= 2'd0;
      end else if (advance_here) begin
        walk_level <= walk_level + 2'd1;
      end

      if (abort_here || discard_ends) begin
        consumed_levels <= 4'd0;
      end else if (consume_here) begin
        consumed_levels <= consumed_levels | (4'd1 << walk_level);
      end

      if (restart || discard_ends) begin
        based <= 1'b0;
      end else if (reload_here) begin
        based <= 1'b1;
      end

      if (own_sent_here) begin
        own_reply_pending <= 1'b0;
      end
    end
  end

  // miss bank, written at allocation only
  wire miss_clock;

  ptw_clock_gate u_miss_gate (
    .clk(clk),
    .enable(alloc_here),
    .test_enable(scan_en),
    .gated_clk(miss_clock)
  );

  always @(posedge miss_clock) begin
    walk_context <= alloc_context;
    walk_vpn <= alloc_vpn;
    walk_tag <= alloc_tag;
    walk_access <= alloc_access;
  end

  // walk bank
  wire walk_clock;

  ptw_clock_gate u_walk_gate (
    .clk(clk),
    .enable(alloc_here || reload_here || consume_here || miss_here || park_here),
    .test_enable(scan_en),
    .gated_clk(walk_clock)
  );

  always @(posedge walk_clock) begin
    if (alloc_here) begin
      table_base <= alloc_root;
    end else if (reload_here) begin
      table_base <= reload_root;
    end else if (advance_here) begin
      table_base <= advance_base;
    end

    if (consume_here) begin
      partial_line[walk_level] <= current_line[15:0];
    end

    if (miss_here) begin
      fetch_place_q <= {miss_cached, miss_way, miss_set};
    end else if (park_here) begin
      fetch_place_q[1:0] <= park_slot;
    end
  end

  // outputs
  assign busy = state != IDLE;
  assign eligible = state != IDLE && state != LEAF;
  assign level = walk_level;
  assign key = {walk_context, walk_vpn[35:3]};
  assign lookup_request = state == REQUEST || state == RELOAD;
  assign reload_request = state == RELOAD;
  assign line = current_line;
  assign entry = level_index[2:0];
  assign context_id = walk_context;
  assign fetch_request = state == FETCH;
  assign waiting = state == WAIT;
  assign discard = discard_read;
  assign fetch_place = fetch_place_q;
  assign exact_valid = based && (state == REQUEST || state == LOOKUP || state == FETCH || state == WAIT);
  assign consumed = consumed_levels;
  assign partial = {partial_line[3], partial_line[2], partial_line[1], partial_line[0]};
  assign vpn = walk_vpn;
  assign tag = walk_tag;
  assign access = walk_access;
  assign own_pending = own_reply_pending;

endmodule
