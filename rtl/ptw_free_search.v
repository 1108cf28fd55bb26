module ptw_free_search (
    input  wire [255:0] free_map,
    output wire [7:0]   index,
    output wire         found
);

    // binary tree, lowest index wins; level l holds 256 >> l nodes from node 512 - (512 >> l)
    wire [510:0]   node_found;
    wire [4087:0]  node_index;

    assign node_found[255:0] = free_map;
    assign node_index[2047:0] = {2048{1'b0}};

    genvar level;
    genvar node;
    generate
        for (level = 1; level <= 8; level = level + 1) begin : g_level
            for (node = 0; node < (256 >> level); node = node + 1) begin : g_node
                localparam BELOW = 512 - (1024 >> level) + 2 * node;
                localparam HERE = 512 - (512 >> level) + node;

                wire       low_found = node_found[BELOW];
                wire       high_found = node_found[BELOW + 1];
                wire [7:0] low_index = node_index[BELOW*8 +: 8];
                wire [7:0] high_index = node_index[(BELOW + 1)*8 +: 8];

                assign node_found[HERE] = low_found | high_found;
                assign node_index[HERE*8 +: 8] = low_found ? low_index : (high_index | (8'd1 << (level - 1)));
            end
        end
    endgenerate

    assign found = node_found[510];
    assign index = node_index[510*8 +: 8];

endmodule
