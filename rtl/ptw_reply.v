module ptw_reply #(
    parameter WALKERS = 24
) (
    input  wire               clk,
    input  wire               reset,

    input  wire               cmp_valid,
    input  wire [5:0]         cmp_walker,
    input  wire               cmp_own_pending,
    input  wire [19:0]        cmp_tag,
    input  wire [3:0]         cmp_access,
    input  wire [35:0]        cmp_vpn,
    input  wire [3:0]         cmp_fault,
    input  wire [8*37-1:0]    cmp_entries,
    output reg                cmp_ready,
    output reg  [2:0]         cmp_free,

    output reg                own_sent_valid,
    output wire [5:0]         own_sent_walker,
    output reg                done_valid,
    output wire [5:0]         done_walker,

    input  wire [WALKERS-1:0] abort,

    output reg                rsp_valid,
    input  wire               rsp_ready,
    output reg  [95:0]        rsp_data,

    output wire               idle,

    output wire [5:0]         drain_walker,
    input  wire [8:0]         drain_head,
    input  wire               drain_nonempty,
    output wire               drain_read,
    output wire [8:0]         drain_index,
    input  wire               drain_grant,
    input  wire [36:0]        drain_rdata,
    output reg                drain_sent_valid,
    output wire [5:0]         drain_sent_walker,
    output reg  [8:0]         drain_sent_index,
    output reg  [8:0]         drain_sent_next,
    output reg                drain_sent_last
);

    // item fields beyond the 96-bit reply
    localparam WALKER = 96;
    localparam HAS_REPLY = 102;
    localparam OWN = 103;
    localparam ENTRY = 104;
    localparam INDEX = 105;
    localparam NEXT = 114;
    localparam LIST_END = 123;
    localparam DONE = 124;
    localparam ITEM = 125;

    localparam SLOTS = 4;

    wire [63:0] abort_all = {{(64-WALKERS){1'b0}}, abort};

    // completion slots, a ring drained from current
    reg  [SLOTS-1:0] slot_valid;
    reg  [5:0]       slot_walker [0:SLOTS-1];
    reg  [SLOTS-1:0] slot_own;
    reg  [19:0]      slot_tag [0:SLOTS-1];
    reg  [3:0]       slot_access [0:SLOTS-1];
    reg  [35:0]      slot_vpn [0:SLOTS-1];
    reg  [3:0]       slot_fault [0:SLOTS-1];
    reg  [8*37-1:0]  slot_entries [0:SLOTS-1];

    reg  [1:0] current;
    reg  [1:0] tail;
    reg  [2:0] used;
    reg  started;
    reg  inflight;
    reg  [8:0] inflight_index;
    reg  pending;
    reg  [8:0] pending_index;

    // holding registers behind the output register
    reg  [1:0]      hold_valid;
    reg  [ITEM-1:0] hold [0:1];

    wire [SLOTS-1:0] slot_abort;

    genvar k;
    generate
        for (k = 0; k < SLOTS; k = k + 1) begin : g_slot_abort
            assign slot_abort[k] = slot_valid[k] & abort_all[slot_walker[k]];
        end
    endgenerate

    wire active = slot_valid[current];
    wire abort_current = slot_abort[current];
    wire room = ~hold_valid[0];

    wire [5:0]      current_walker = slot_walker[current];
    wire            current_own = slot_own[current];
    wire [19:0]     current_tag = slot_tag[current];
    wire [3:0]      current_access = slot_access[current];
    wire [35:0]     current_vpn = slot_vpn[current];
    wire [3:0]      current_fault = slot_fault[current];
    wire [8*37-1:0] current_entries = slot_entries[current];

    assign drain_walker = current_walker;

    // list entry from the miss buffer
    wire [8:0]  entry_next = drain_rdata[8:0];
    wire [2:0]  entry_vpn_low = drain_rdata[11:9];
    wire [3:0]  entry_access = drain_rdata[15:12];
    wire [19:0] entry_tag = drain_rdata[35:16];
    wire        entry_last = drain_rdata[36];

    // walk start: own reply and first list read
    wire start = active & ~started & room & ~abort_current;
    wire start_list = start & drain_nonempty;
    wire start_item = start & (current_own | ~drain_nonempty);
    wire arriving = inflight & ~abort_current;
    wire chase = arriving & ~entry_last & room;
    wire resume = pending & ~abort_current & room;
    wire release_current = (start & ~drain_nonempty) | (arriving & entry_last) | abort_current;

    assign drain_read = start_list | chase | resume;
    assign drain_index = start_list ? drain_head : (inflight ? entry_next : pending_index);

    wire issued = drain_read & drain_grant;

    // reply of the item produced this cycle
    wire [2:0]  select_low = inflight ? entry_vpn_low : current_vpn[2:0];
    wire [3:0]  select_access = inflight ? entry_access : current_access;
    wire [19:0] select_tag = inflight ? entry_tag : current_tag;
    wire [36:0] leaf = current_entries[select_low*37 +: 37];

    wire        leaf_present = leaf[36];
    wire [3:0]  leaf_permissions = leaf[35:32];
    wire [31:0] leaf_ppn = leaf[31:0];
    wire        walk_fault = |current_fault;
    wire        pass = ~walk_fault & leaf_present;

    reg  [3:0] status;

    always @(*) begin
        if (walk_fault) begin
            status = current_fault;
        end else if (~leaf_present) begin
            status = 4'h7;
        end else if (|(select_access & ~leaf_permissions)) begin
            status = 4'h1;
        end else begin
            status = 4'h0;
        end
    end

    wire [95:0] new_reply = {select_tag, status, leaf_permissions & {4{pass}}, leaf_ppn & {32{pass}}, current_vpn[35:3], select_low};

    wire            new_valid = start_item | arriving;
    wire [ITEM-1:0] new_item;

    assign new_item[95:0] = new_reply;
    assign new_item[HAS_REPLY-1:WALKER] = current_walker;
    assign new_item[HAS_REPLY] = inflight | current_own;
    assign new_item[OWN] = ~inflight & current_own;
    assign new_item[ENTRY] = inflight;
    assign new_item[NEXT-1:INDEX] = inflight_index;
    assign new_item[LIST_END-1:NEXT] = entry_next;
    assign new_item[LIST_END] = entry_last;
    assign new_item[DONE] = inflight ? entry_last : ~drain_nonempty;

    // aborted walkers' replies are dropped before the output register
    wire [5:0] hold0_walker = hold[0][HAS_REPLY-1:WALKER];
    wire [5:0] hold1_walker = hold[1][HAS_REPLY-1:WALKER];
    wire       keep0 = hold_valid[0] & ~abort_all[hold0_walker];
    wire       keep1 = hold_valid[1] & ~abort_all[hold1_walker];

    // first, second and third surviving items in order
    wire            first_valid = keep0 | keep1 | new_valid;
    wire [ITEM-1:0] first_item = keep0 ? hold[0] : (keep1 ? hold[1] : new_item);
    wire            second_valid = keep0 ? (keep1 | new_valid) : (keep1 & new_valid);
    wire [ITEM-1:0] second_item = (keep0 & keep1) ? hold[1] : new_item;
    wire            third_valid = keep0 & keep1 & new_valid;

    // output register; a copy of valid steers the load so that the port flip-flop drives the pin alone
    reg  output_full;
    wire load = rsp_ready | ~output_full;

    always @(posedge clk) begin
        if (reset) begin
            rsp_valid <= 1'b0;
            output_full <= 1'b0;
        end else if (load) begin
            rsp_valid <= first_valid & first_item[HAS_REPLY];
            output_full <= first_valid & first_item[HAS_REPLY];
        end
    end

    always @(posedge clk) begin
        if (load) begin
            rsp_data <= first_item[95:0];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            hold_valid <= 2'b00;
        end else if (load) begin
            hold_valid <= {third_valid, second_valid};
        end else begin
            hold_valid <= {second_valid, first_valid};
        end
    end

    always @(posedge clk) begin
        if (load) begin
            hold[0] <= second_item;
            hold[1] <= new_item;
        end else begin
            hold[0] <= first_item;
            hold[1] <= second_item;
        end
    end

    // sent item: list head, free entry, own and done
    reg [5:0] sent_walker;

    always @(posedge clk) begin
        if (reset) begin
            own_sent_valid <= 1'b0;
            done_valid <= 1'b0;
            drain_sent_valid <= 1'b0;
        end else begin
            own_sent_valid <= load & first_valid & first_item[OWN];
            done_valid <= load & first_valid & first_item[DONE];
            drain_sent_valid <= load & first_valid & first_item[ENTRY];
        end
    end

    always @(posedge clk) begin
        sent_walker <= first_item[HAS_REPLY-1:WALKER];
        drain_sent_index <= first_item[NEXT-1:INDEX];
        drain_sent_next <= first_item[LIST_END-1:NEXT];
        drain_sent_last <= first_item[LIST_END];
    end

    assign own_sent_walker = sent_walker;
    assign done_walker = sent_walker;
    assign drain_sent_walker = sent_walker;

    // list read pointer
    always @(posedge clk) begin
        if (reset) begin
            inflight <= 1'b0;
        end else begin
            inflight <= issued;
        end
    end

    always @(posedge clk) begin
        if (issued) begin
            inflight_index <= drain_index;
        end
    end

    always @(posedge clk) begin
        if (reset | abort_current) begin
            pending <= 1'b0;
        end else if (drain_read) begin
            pending <= ~drain_grant;
        end else if (arriving & ~entry_last) begin
            pending <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (drain_read | arriving) begin
            pending_index <= drain_read ? drain_index : entry_next;
        end
    end

    // completion slots: an aborted slot stays a hole until current passes it
    wire             accept = cmp_valid & cmp_ready;
    wire             store = accept & ~abort_all[cmp_walker];
    wire [SLOTS-1:0] accept_mask = store ? ({{(SLOTS-1){1'b0}}, 1'b1} << tail) : {SLOTS{1'b0}};
    wire [SLOTS-1:0] release_mask = release_current ? ({{(SLOTS-1){1'b0}}, 1'b1} << current) : {SLOTS{1'b0}};
    wire [SLOTS-1:0] slot_valid_next = (slot_valid & ~slot_abort & ~release_mask) | accept_mask;
    wire             head_advance = (used != 3'd0) & ~slot_valid_next[current];
    wire [2:0]       used_next = used + {2'd0, store} - {2'd0, head_advance};

    always @(posedge clk) begin
        if (reset) begin
            slot_valid <= {SLOTS{1'b0}};
            current <= 2'd0;
            tail <= 2'd0;
            used <= 3'd0;
            started <= 1'b0;
            cmp_ready <= 1'b0;
            cmp_free <= 3'd0;
        end else begin
            slot_valid <= slot_valid_next;
            current <= current + {1'b0, head_advance};
            tail <= tail + {1'b0, store};
            used <= used_next;
            started <= slot_valid_next[current] & (started | start);
            cmp_ready <= used_next != SLOTS;
            cmp_free <= SLOTS - used_next;
        end
    end

    // leaf-level not-present is found per entry, so only faults above it apply to the whole walk
    wire whole_fault = cmp_fault[3] | (cmp_fault[2] & ~&cmp_fault[1:0]);

    always @(posedge clk) begin
        if (store) begin
            slot_walker[tail] <= cmp_walker;
            slot_own[tail] <= cmp_own_pending;
            slot_tag[tail] <= cmp_tag;
            slot_access[tail] <= cmp_access;
            slot_vpn[tail] <= cmp_vpn;
            slot_fault[tail] <= whole_fault ? cmp_fault : 4'h0;
            slot_entries[tail] <= cmp_entries;
        end
    end

    assign idle = ~|slot_valid & ~rsp_valid & ~hold_valid[0] & ~drain_sent_valid & ~done_valid;

endmodule
