module ptw_fabric_rd #(
  parameter WALKERS = 24
) (
  input clk,
  input reset,
  input apb_in_reset,
  input scan_en,

  input [WALKERS-1:0] walker_fetch_request,
  input [WALKERS-1:0] walker_waiting,
  input [WALKERS-1:0] walker_discard,
  input [38*WALKERS-1:0] walker_line,
  input [9*WALKERS-1:0] walker_fetch_place,
  input [2*WALKERS-1:0] walker_level,
  input [3*WALKERS-1:0] walker_entry,
  input [WALKERS-1:0] abort,
  input [3:0] arcache,
  input [2:0] arprot,
  input install_room,
  output [WALKERS-1:0] ar_grant,

  output reg m_axi_arvalid,
  input m_axi_arready,
  output reg [43:0] m_axi_araddr,
  output reg [7:0] m_axi_arid,
  output [7:0] m_axi_arlen,
  output [2:0] m_axi_arsize,
  output [1:0] m_axi_arburst,
  output reg [3:0] m_axi_arcache,
  output reg [2:0] m_axi_arprot,
  input m_axi_rvalid,
  output reg m_axi_rready,
  input [511:0] m_axi_rdata,
  input [7:0] m_axi_rid,
  /* verilator lint_off UNUSEDSIGNAL */
  input [1:0] m_axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input m_axi_rlast,

  output beat_valid,
  output [5:0] beat_walker,
  output fill_request,
  output fill_needs_credit,
  input fill_hold,
  output fill_write,
  output fill_release,
  output [5:0] fill_set,
  output [1:0] fill_way,
  output [511:0] fill_data,
  output [37:0] fill_line,
  output [5:0] fill_walker,
  output [1:0] fill_level,
  output reg fill_slot_valid,
  output reg [5:0] fill_slot_walker,
  output reg [1:0] fill_slot_level,
  output reg [2:0] fill_slot_entry,
  output reg fill_slot_error,
  output reg fill_slot_installed,
  output reg [8*37-1:0] fill_slot_entries,

  output idle
);

  integer w;
  integer k;

  // ARID generation
  wire [1:0] generation;

  ptw_generation u_generation (
    .clk(clk),
    .reset(reset),
    .generation(generation)
  );

  // AR arbiter
  wire [WALKERS-1:0] grant;
  wire grant_found;
  wire ar_load = !m_axi_arvalid || m_axi_arready;
  wire ar_take = ar_load && grant_found && !reset;

  ptw_round_robin #(.N(WALKERS)) u_fetch_arbiter (
    .clk(clk),
    .reset(reset),
    .request(walker_fetch_request),
    .advance(ar_take),
    .grant(grant),
    .found(grant_found)
  );

  assign ar_grant = grant & {WALKERS{ar_take}};

  reg [5:0] granted_walker;
  reg [37:0] granted_line;

  always @(*) begin
    granted_walker = 6'd0;
    granted_line = 38'd0;
    for (w = 0; w < WALKERS; w = w + 1) begin
      granted_walker = granted_walker | ({6{grant[w]}} & w[5:0]);
      granted_line = granted_line | ({38{grant[w]}} & walker_line[38*w +: 38]);
    end
  end

  // AR output register: a presented address stays through a core reset alone until accepted. With the
  // APB reset asserted too, as at power-on, the flip-flop may hold any value, so it is cleared.
  always @(posedge clk) begin
    if (reset) begin
      m_axi_arvalid <= m_axi_arvalid && !m_axi_arready && !apb_in_reset;
    end else if (ar_load) begin
      m_axi_arvalid <= grant_found;
    end
  end

  always @(posedge clk) begin
    if (ar_take) begin
      m_axi_araddr <= {granted_line, 6'd0};
      m_axi_arid <= {generation, granted_walker};
      m_axi_arcache <= arcache;
      m_axi_arprot <= arprot;
    end
  end

  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'b110;
  assign m_axi_arburst = 2'b01;

  // R skid buffer at the port
  reg [511:0] slot0_data;
  reg [7:0] slot0_id;
  reg slot0_error;
  reg [511:0] slot1_data;
  reg [7:0] slot1_id;
  reg slot1_error;
  reg [1:0] beat_used;
  reg write_slot;
  reg read_slot;
  reg [1:0] beat_used_next;
  wire slot0_clock;
  wire slot1_clock;

  wire push = m_axi_rvalid && m_axi_rready;
  wire head_used = beat_used[read_slot];
  wire pop = head_used && !fill_hold;

  ptw_clock_gate u_slot0_gate (
    .clk(clk),
    .enable(push && !write_slot),
    .test_enable(scan_en),
    .gated_clk(slot0_clock)
  );

  ptw_clock_gate u_slot1_gate (
    .clk(clk),
    .enable(push && write_slot),
    .test_enable(scan_en),
    .gated_clk(slot1_clock)
  );

  always @(posedge slot0_clock) begin
    slot0_data <= m_axi_rdata;
    slot0_id <= m_axi_rid;
    slot0_error <= m_axi_rresp[1] || !m_axi_rlast;
  end

  always @(posedge slot1_clock) begin
    slot1_data <= m_axi_rdata;
    slot1_id <= m_axi_rid;
    slot1_error <= m_axi_rresp[1] || !m_axi_rlast;
  end

  always @(*) begin
    beat_used_next = beat_used;
    if (pop) begin
      beat_used_next[read_slot] = 1'b0;
    end
    if (push) begin
      beat_used_next[write_slot] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      beat_used <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      beat_used <= beat_used_next;
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
      m_axi_rready <= !(&beat_used_next);
    end
  end

  // fill: the head beat is taken unless the cache holds it for the data macros or the completion queue
  wire [511:0] head_data = read_slot ? slot1_data : slot0_data;
  wire [7:0] head_id = read_slot ? slot1_id : slot0_id;
  wire [5:0] head_walker = head_id[5:0];

  reg owner_waiting;
  reg owner_discard;
  reg [37:0] owner_line;
  reg [8:0] owner_place;
  reg [1:0] owner_level;
  reg [2:0] owner_entry;

  always @(*) begin
    owner_waiting = 1'b0;
    owner_discard = 1'b0;
    owner_line = 38'd0;
    owner_place = 9'd0;
    owner_level = 2'd0;
    owner_entry = 3'd0;
    for (w = 0; w < WALKERS; w = w + 1) begin
      owner_waiting = owner_waiting | (head_walker == w[5:0] && walker_waiting[w]);
      owner_discard = owner_discard | (head_walker == w[5:0] && (walker_discard[w] || abort[w]));
      owner_line = owner_line | ({38{head_walker == w[5:0]}} & walker_line[38*w +: 38]);
      owner_place = owner_place | ({9{head_walker == w[5:0]}} & walker_fetch_place[9*w +: 9]);
      owner_level = owner_level | ({2{head_walker == w[5:0]}} & walker_level[2*w +: 2]);
      owner_entry = owner_entry | ({3{head_walker == w[5:0]}} & walker_entry[3*w +: 3]);
    end
  end

  wire beat_current = head_used && head_id[7:6] == generation && owner_waiting;
  wire bus_error = read_slot ? slot1_error : slot0_error;
  wire cached = owner_place[8];
  wire beat_taken = beat_current && !fill_hold;
  wire consume = beat_taken && !owner_discard;
  wire install = consume && cached && !bus_error && install_room;

  assign fill_request = beat_current && !owner_discard;
  assign fill_needs_credit = owner_level == 2'd3 || bus_error;
  assign beat_valid = beat_taken;
  assign beat_walker = head_walker;
  assign fill_write = install;
  assign fill_release = beat_taken && cached && !install;
  assign fill_set = owner_place[5:0];
  assign fill_way = owner_place[7:6];
  assign fill_data = head_data;
  assign fill_line = owner_line;
  assign fill_walker = head_walker;
  assign fill_level = owner_level;

  // fill slot: takes the L3 place of the lookup that the fill displaced
  wire entries_clock;

  always @(posedge clk) begin
    if (reset) begin
      fill_slot_valid <= 1'b0;
    end else begin
      fill_slot_valid <= consume;
    end
  end

  always @(posedge clk) begin
    if (consume) begin
      fill_slot_walker <= head_walker;
      fill_slot_level <= owner_level;
      fill_slot_entry <= owner_entry;
      fill_slot_error <= bus_error;
      fill_slot_installed <= install;
    end
  end

  ptw_clock_gate u_entries_gate (
    .clk(clk),
    .enable(consume),
    .test_enable(scan_en),
    .gated_clk(entries_clock)
  );

  always @(posedge entries_clock) begin
    for (k = 0; k < 8; k = k + 1) begin
      fill_slot_entries[37*k +: 37] <= {head_data[64*k], head_data[64*k+1 +: 4], head_data[64*k+12 +: 32]};
    end
  end

  assign idle = !m_axi_arvalid && !(|beat_used) && !fill_slot_valid;

endmodule
