// Builder write lookahead
module amla_builder_lookahead (
    input  logic        clk,
    input  logic        reset,
    input  logic        advance,

    input  logic        entry_valid,
    input  logic [3:0]  entry_boundary,
    input  logic [1:0]  entry_chunk,

    output logic [49:0] ranks,
    output logic [19:0] increments,
    output logic [4:0]  next_jobs,
    output logic [4:0]  later_jobs
);

    localparam logic [3:0] EQUAL = 4'd15;

    // Leaf stage
    logic       leaf_multiple;
    logic       leaf_closed;
    logic [1:0] leaf_chunk;
    logic [3:0] leaf_boundary;
    logic       leaf_record;
    logic       leaf_closes;

    assign leaf_closes = entry_boundary != EQUAL;
    assign leaf_record = entry_valid & leaf_closes & leaf_multiple;

    always_ff @(posedge clk) begin
        if (reset) begin
            leaf_multiple <= 1'b0;
            leaf_closed   <= 1'b0;
        end else if (advance) begin
            leaf_closed <= entry_valid & leaf_closes;
            if (entry_valid) begin
                leaf_multiple <= ~leaf_closes;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance && entry_valid) begin
            leaf_chunk    <= entry_chunk;
            leaf_boundary <= entry_boundary;
        end
    end

    // Level counts
    logic [9:0]       closed;
    logic [3:0]       count    [10];
    logic [1:0]       chunk    [10];
    logic [3:0]       boundary [9];
    logic [9:0]       item_valid;
    logic [3:0]       item_count    [10];
    logic [1:0]       item_chunk    [10];
    logic [3:0]       item_boundary [10];
    logic [9:0]       spill;
    logic [9:0]       item_node;

    for (genvar level = 0; level < 10; level++) begin : g_level
        logic [3:0] open_count;
        logic       append_items;
        logic [2:0] item_shift;
        logic [3:0] next_count;

        if (level == 0) begin : g_leaf_item
            assign item_valid[level]    = leaf_closed;
            assign item_count[level]    = 4'd1;
            assign item_chunk[level]    = leaf_chunk;
            assign item_boundary[level] = leaf_boundary;
        end else begin : g_level_item
            assign item_valid[level]    = closed[level - 1];
            assign item_count[level]    = count[level - 1];
            assign item_chunk[level]    = chunk[level - 1];
            assign item_boundary[level] = boundary[level - 1];
        end

        assign open_count = closed[level] ? 4'd0 : count[level];

        amla_builder_decision u_decision (
            .item_valid   (item_valid[level]),
            .item_count   (item_count[level]),
            .open_count   (open_count),
            .spill        (spill[level]),
            .item_node    (item_node[level]),
            .append_items (append_items),
            .item_shift   (item_shift),
            .next_count   (next_count)
        );

        always_ff @(posedge clk) begin
            if (reset) begin
                closed[level] <= 1'b0;
                count[level]  <= 4'd0;
            end else if (advance) begin
                if (item_valid[level]) begin
                    closed[level] <= item_boundary[level] >= 4'(level + 1);
                    count[level]  <= next_count;
                end else begin
                    closed[level] <= 1'b0;
                    count[level]  <= open_count;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (advance && item_valid[level]) begin
                chunk[level] <= item_chunk[level];
            end
        end

        // Only the levels below 9 pass a boundary up
        if (level < 9) begin : g_boundary
            always_ff @(posedge clk) begin
                if (advance && item_valid[level]) begin
                    boundary[level] <= item_boundary[level];
                end
            end
        end
    end

    // Register the writes of the step (first stage)
    logic [1:0] first_writes [10];
    logic       first_leaf_record;
    logic       first_root;
    logic [9:0] first_same [10];
    logic [9:0] first_leaf_same;
    logic [3:0] first_slot [10];
    logic [3:0] first_leaf_slot;
    logic [3:0] first_root_slot;

    always_ff @(posedge clk) begin
        if (reset) begin
            first_leaf_record <= 1'b0;
            first_root        <= 1'b0;
            later_jobs        <= '0;
        end else if (advance) begin
            first_leaf_record <= leaf_record;
            first_root        <= closed[9];
            later_jobs        <= port_jobs(spill, item_node, closed[9], leaf_record);
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int level = 0; level < 10; level++) begin
                first_writes[level] <= 2'(spill[level]) + 2'(item_node[level]);
            end
        end
    end

    // Compare the levels' chunks ahead of the ranking
    always_ff @(posedge clk) begin
        if (advance) begin
            first_leaf_slot  <= 4'b0001 << entry_chunk;
            first_root_slot  <= 4'b0001 << chunk[9];
            for (int level = 0; level < 10; level++) begin
                first_slot[level]      <= 4'b0001 << item_chunk[level];
                first_leaf_same[level] <= entry_chunk == item_chunk[level];
                for (int lower = 0; lower < level; lower++) begin
                    first_same[level][lower] <= item_chunk[lower] == item_chunk[level];
                end
            end
        end
    end

    // Count the node jobs and the leaf record of the step
    function automatic logic [4:0] port_jobs(input logic [9:0] spills, input logic [9:0] item_nodes,
                                             input logic root, input logic leaf);
        logic [9:0] sets;
        logic [3:0] nodes;
        for (int set = 0; set < 10; set++) begin
            sets[set] = spills[set] | ((set < 9) ? item_nodes[(set + 1) % 10] : root);
        end
        nodes = 4'd0;
        for (int set = 0; set < 10; set++) begin
            nodes = nodes + {3'd0, sets[set]};
        end
        return {leaf, nodes};
    endfunction


    // Rank each level's writes within its chunk
    logic [4:0] rank_value [10];

    always_comb begin
        for (int level = 0; level < 10; level++) begin
            rank_value[level] = {4'd0, first_leaf_record & first_leaf_same[level]};
            for (int lower = 0; lower < level; lower++) begin
                rank_value[level] = rank_value[level] + {3'd0, first_same[level][lower] ? first_writes[lower] : 2'd0};
            end
        end
    end

    // Second stage: ranks, and the step's writes again for the chunk counts
    logic [49:0] second_ranks;
    logic        second_leaf_record;
    logic        second_root;
    logic [3:0]  second_leaf_slot;
    logic [3:0]  second_root_slot;
    logic [3:0]  second_slot [10];
    logic [1:0]  second_writes [10];

    always_ff @(posedge clk) begin
        if (reset) begin
            second_leaf_record <= 1'b0;
            second_root        <= 1'b0;
            next_jobs          <= '0;
        end else if (advance) begin
            second_leaf_record <= first_leaf_record;
            second_root        <= first_root;
            next_jobs          <= later_jobs;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            second_leaf_slot <= first_leaf_slot;
            second_root_slot <= first_root_slot;
            for (int level = 0; level < 10; level++) begin
                second_slot[level]           <= first_slot[level];
                second_writes[level]         <= first_writes[level];
                second_ranks[5 * level +: 5] <= rank_value[level];
            end
        end
    end

    // Count each chunk's writes of the step
    logic [4:0] increment_value [4];

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            increment_value[slot] = {4'd0, second_leaf_record & second_leaf_slot[slot]}
                                  + {4'd0, second_root & second_root_slot[slot]};
            for (int level = 0; level < 10; level++) begin
                increment_value[slot] = increment_value[slot] + {3'd0, second_slot[level][slot] ? second_writes[level] : 2'd0};
            end
        end
    end

    // Third stage, aligned with the levels
    always_ff @(posedge clk) begin
        if (reset) begin
            increments <= '0;
        end else if (advance) begin
            for (int slot = 0; slot < 4; slot++) begin
                increments[5 * slot +: 5] <= increment_value[slot];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            ranks <= second_ranks;
        end
    end

endmodule
