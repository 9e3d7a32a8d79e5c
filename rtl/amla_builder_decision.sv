// Level add decision
module amla_builder_decision (
    input  logic       item_valid,
    input  logic [3:0] item_count,
    input  logic [3:0] open_count,
    output logic       spill,
    output logic       item_node,
    output logic       append_items,
    output logic [2:0] item_shift,
    output logic [3:0] next_count
);

    logic [4:0] total;
    logic       fits;
    logic       full;
    logic       small_item;

    assign total      = {1'b0, open_count} + {1'b0, item_count};
    assign fits       = total <= 5'd8;
    assign full       = open_count == 4'd8;
    assign small_item = item_count <= 4'd7;

    // Pick the rule for the arriving item
    assign spill        = item_valid & ~fits & full;
    assign item_node    = item_valid & ~fits & (item_count >= 4'd2) & (~full | ~small_item);
    assign append_items = fits | (full & small_item);
    assign item_shift   = fits ? open_count[2:0] : 3'd1;

    // Count after the add
    always_comb begin
        if (fits) begin
            next_count = total[3:0];
        end else if (full) begin
            next_count = small_item ? item_count + 4'd1 : 4'd2;
        end else begin
            next_count = open_count + 4'd1;
        end
    end

endmodule
