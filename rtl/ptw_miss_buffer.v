module ptw_miss_buffer #(
    parameter WALKERS = 24
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               clear,

    input  wire               merge_valid,
    input  wire [5:0]         merge_walker,
    input  wire [19:0]        merge_tag,
    input  wire [3:0]         merge_access,
    input  wire [2:0]         merge_vpn_low,
    output reg                merge_ready,
    output wire [WALKERS-1:0] list_empty,

    input  wire [5:0]         drain_walker,
    output wire [8:0]         drain_head,
    output wire               drain_nonempty,
    input  wire               drain_read,
    input  wire [8:0]         drain_index,
    output wire               drain_grant,
    output wire [36:0]        drain_rdata,
    input  wire               drain_sent_valid,
    input  wire [5:0]         drain_sent_walker,
    input  wire [8:0]         drain_sent_index,
    input  wire [8:0]         drain_sent_next,
    input  wire               drain_sent_last,

    input  wire               bist_active,
    input  wire               bist_ce,
    input  wire               bist_we,
    input  wire [7:0]         bist_addr,
    input  wire               bist_data,
    output wire [1:0]         bist_fail
);

    // list heads and flags
    wire [64*9-1:0] head_all;
    wire [63:0]     nonempty_all;

    wire [8:0] merge_head = head_all[merge_walker*9 +: 9];
    wire       merge_nonempty = nonempty_all[merge_walker];

    assign drain_head = head_all[drain_walker*9 +: 9];
    assign drain_nonempty = nonempty_all[drain_walker];
    assign list_empty = ~nonempty_all[WALKERS-1:0];

    // next free entry per bank
    wire [15:0] next_free;
    wire [1:0]  next_free_valid;

    // merges take the bank that the drain is not reading, else the drain waits
    wire drain_bank = drain_index[8];
    wire merge_bank = (drain_read & ~drain_bank) ? next_free_valid[1] : ~next_free_valid[0];
    assign drain_grant = ~(merge_valid & drain_read & (merge_bank == drain_bank));

    wire [8:0] merge_index = {merge_bank, merge_bank ? next_free[15:8] : next_free[7:0]};

    // entry: spare bits written as zero, last, tag, access, vpn_low, next
    wire [63:0] merge_word = {27'd0, ~merge_nonempty, merge_tag, merge_access, merge_vpn_low, merge_head};

    genvar walker;
    generate
        for (walker = 0; walker < 64; walker = walker + 1) begin : g_walker
            if (walker < WALKERS) begin : g_used
                reg [8:0] head;
                reg       nonempty;

                wire merge_here = merge_valid & (merge_walker == walker);
                wire sent_here = drain_sent_valid & (drain_sent_walker == walker);

                always @(posedge clk) begin
                    if (merge_here) begin
                        head <= merge_index;
                    end else if (sent_here) begin
                        head <= drain_sent_next;
                    end
                end

                always @(posedge clk) begin
                    if (reset | clear) begin
                        nonempty <= 1'b0;
                    end else if (merge_here) begin
                        nonempty <= 1'b1;
                    end else if (sent_here) begin
                        nonempty <= ~drain_sent_last;
                    end
                end

                assign head_all[walker*9 +: 9] = head;
                assign nonempty_all[walker] = nonempty;
            end else begin : g_unused
                assign head_all[walker*9 +: 9] = 9'd0;
                assign nonempty_all[walker] = 1'b0;
            end
        end
    endgenerate

    // banks
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] bank_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    reg          read_bank;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            reg  [255:0] free_map;
            reg  [7:0]   offer;
            reg          offer_valid;

            wire merge_here = merge_valid & (merge_bank == bank);
            wire drain_here = drain_read & (drain_bank == bank);
            wire sent_here = drain_sent_valid & (drain_sent_index[8] == bank);

            wire [255:0] taken = merge_here ? (256'd1 << offer) : 256'd0;
            wire [255:0] returned = sent_here ? (256'd1 << drain_sent_index[7:0]) : 256'd0;
            wire [255:0] offered = offer_valid ? (256'd1 << offer) : 256'd0;

            wire [7:0] candidate;
            wire       candidate_found;

            ptw_free_search u_search (
                .free_map (free_map & ~offered),
                .index    (candidate),
                .found    (candidate_found)
            );

            always @(posedge clk) begin
                if (reset | clear) begin
                    free_map <= {256{1'b1}};
                end else begin
                    free_map <= (free_map & ~taken) | returned;
                end
            end

            // the offered entry stays until a merge takes it
            always @(posedge clk) begin
                if (reset | clear) begin
                    offer_valid <= 1'b0;
                end else if (~offer_valid | merge_here) begin
                    offer_valid <= candidate_found;
                end
            end

            always @(posedge clk) begin
                if (~offer_valid | merge_here) begin
                    offer <= candidate;
                end
            end

            assign next_free[bank*8 +: 8] = offer;
            assign next_free_valid[bank] = offer_valid;

            ptw_sram_256x64 u_sram (
                .clk         (clk),
                .ce          (merge_here | drain_here),
                .we          (merge_here),
                .addr        (merge_here ? offer : drain_index[7:0]),
                .wdata       (merge_word),
                .rdata       (bank_rdata[bank*64 +: 64]),
                .bist_active (bist_active),
                .bist_ce     (bist_ce),
                .bist_we     (bist_we),
                .bist_addr   (bist_addr),
                .bist_data   (bist_data),
                .bist_fail   (bist_fail[bank])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (drain_read) begin
            read_bank <= drain_bank;
        end
    end

    assign drain_rdata = read_bank ? bank_rdata[100:64] : bank_rdata[36:0];

    // free count and merge ready
    reg [9:0] free_count;

    always @(posedge clk) begin
        if (reset | clear) begin
            free_count <= 10'd512;
        end else begin
            free_count <= free_count - {9'd0, merge_valid} + {9'd0, drain_sent_valid};
        end
    end

    // keep two entries free after this cycle's merge, since the merge being decided now is not seen
    // here and would otherwise take the last entry from the merge that the ready admits
    always @(posedge clk) begin
        if (reset | clear) begin
            merge_ready <= 1'b0;
        end else begin
            merge_ready <= (|free_count[9:2]) | (free_count[1] & (free_count[0] | ~merge_valid));
        end
    end

endmodule
