// Builder level stage
module amla_builder_level #(
    parameter int LEVEL = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        advance,

    input  logic        item_valid,
    input  logic [3:0]  item_count,
    input  logic [63:0] item_rows,
    input  logic [63:0] item_refs,
    input  logic [7:0]  item_leaves,
    input  logic [59:0] item_box,
    input  logic [1:0]  item_chunk,
    input  logic [3:0]  item_boundary,

    input  logic [31:0] counters,
    input  logic [4:0]  rank,

    output logic        closed,
    output logic [3:0]  count,
    output logic [63:0] rows,
    output logic [63:0] refs,
    output logic [7:0]  leaves,
    output logic [59:0] box,
    output logic [1:0]  chunk,
    output logic [3:0]  boundary,

    output logic        spill,
    output logic        item_node,
    output logic [7:0]  spill_index,
    output logic [7:0]  item_index
);

    logic [3:0]  open_count;
    logic        append_items;
    logic [2:0]  item_shift;
    logic [3:0]  next_count;
    logic        closes;
    logic [7:0]  base;
    logic [63:0] shifted_rows;
    logic [63:0] shifted_refs;
    logic [7:0]  shifted_leaves;
    logic [3:0]  append_end;
    logic [2:0]  item_node_slot;
    logic [59:0] merged_box;

    assign open_count = closed ? 4'd0 : count;

    amla_builder_decision u_decision (
        .item_valid   (item_valid),
        .item_count   (item_count),
        .open_count   (open_count),
        .spill        (spill),
        .item_node    (item_node),
        .append_items (append_items),
        .item_shift   (item_shift),
        .next_count   (next_count)
    );

    // Level 9 closes only at the chunk end (boundary 10)
    assign closes = item_boundary >= 4'(LEVEL + 1);

    // Number the writes of this step
    assign base        = counters[8 * item_chunk +: 8];
    assign spill_index = base + {3'd0, rank};
    assign item_index  = base + {3'd0, rank} + {7'd0, spill};

    // Line the item's slots up behind the kept ones
    assign shifted_rows   = item_rows << {item_shift, 3'b000};
    assign shifted_refs   = item_refs << {item_shift, 3'b000};
    assign shifted_leaves = item_leaves << item_shift;
    assign append_end     = {1'b0, item_shift} + item_count;
    assign item_node_slot = (open_count == 4'd8) ? 3'd1 : open_count[2:0];

    // Merge the item's box into the running box
    for (genvar axis = 0; axis < 3; axis++) begin : g_merge
        logic [9:0] own_low;
        logic [9:0] own_high;
        logic [9:0] new_low;
        logic [9:0] new_high;
        logic       keep_low;
        logic       keep_high;

        assign own_low   = box[20 * axis +: 10];
        assign own_high  = box[20 * axis + 10 +: 10];
        assign new_low   = item_box[20 * axis +: 10];
        assign new_high  = item_box[20 * axis + 10 +: 10];
        assign keep_low  = (open_count != 4'd0) && (own_low < new_low);
        assign keep_high = (open_count != 4'd0) && (own_high > new_high);

        assign merged_box[20 * axis +: 10]      = keep_low ? own_low : new_low;
        assign merged_box[20 * axis + 10 +: 10] = keep_high ? own_high : new_high;
    end

    // Update the open node
    always_ff @(posedge clk) begin
        if (reset) begin
            closed <= 1'b0;
            count  <= 4'd0;
        end else if (advance) begin
            if (item_valid) begin
                closed <= closes;
                count  <= next_count;
            end else begin
                closed <= 1'b0;
                count  <= open_count;
            end
        end
    end

    // Pass the boundary up, except from level 9, which has no level above it
    if (LEVEL < 9) begin : g_boundary
        always_ff @(posedge clk) begin
            if (advance && item_valid) begin
                boundary <= item_boundary;
            end
        end
    end else begin : g_top
        assign boundary = 4'd0;
    end

    always_ff @(posedge clk) begin
        if (advance && item_valid) begin
            box      <= merged_box;
            chunk    <= item_chunk;
            for (int slot = 0; slot < 8; slot++) begin
                if (spill && slot == 0) begin
                    refs[7:0] <= spill_index;
                    leaves[0] <= 1'b0;
                end else if (item_node && slot == int'(item_node_slot)) begin
                    rows[8 * slot +: 8] <= item_rows[7:0];
                    refs[8 * slot +: 8] <= item_index;
                    leaves[slot]        <= 1'b0;
                end else if (append_items && slot >= int'(item_shift) && slot < int'(append_end)) begin
                    rows[8 * slot +: 8] <= shifted_rows[8 * slot +: 8];
                    refs[8 * slot +: 8] <= shifted_refs[8 * slot +: 8];
                    leaves[slot]        <= shifted_leaves[slot];
                end
            end
        end
    end

endmodule
