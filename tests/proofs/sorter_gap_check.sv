// Checks bound into the lane for the runs of the lane's testbench
//
// They stand beside the sorter stage proofs: the sorted stream leaves no gap
// inside a chunk, and the builder's advance stays high after reset, so no
// lane clock edge takes the keep arm of its front registers.
module sorter_gap_check (
    input logic clk,
    input logic reset,
    input logic out_valid,
    input logic out_last
);
    logic reset_seen = 1'b0;
    logic in_chunk = 1'b0;
    int   gaps = 0;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
            in_chunk   <= 1'b0;
        end else if (reset_seen) begin
            if (out_valid) begin
                in_chunk <= !out_last;
            end else if (in_chunk) begin
                gaps <= gaps + 1;
                $error("sorter_gap_check: the sorted stream has a gap inside a chunk");
            end
        end
    end
endmodule

module builder_advance_check (
    input logic lane_clk,
    input logic reset,
    input logic advance
);
    logic reset_seen = 1'b0;

    always_ff @(posedge lane_clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end else if (reset_seen && !advance) begin
            $error("builder_advance_check: a lane clock edge with advance low");
        end
    end
endmodule

bind amla_sorter sorter_gap_check u_sorter_gap_check (
    .clk(clk), .reset(reset), .out_valid(out_valid), .out_last(out_last));

bind amla_builder builder_advance_check u_builder_advance_check (
    .lane_clk(lane_clk), .reset(reset), .advance(advance));
