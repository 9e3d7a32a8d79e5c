// Free rows of the builder memories
module amla_row_allocator (
    input  logic        clk,
    input  logic        reset,

    input  logic [1:0]  take,
    output logic [1:0]  ready,
    output logic [13:0] ready_row,

    input  logic [1:0]  release_valid,
    input  logic [13:0] release_row
);

    for (genvar memory = 0; memory < 2; memory++) begin : g_memory
        logic [127:0] free;
        logic [127:0] first_free;
        logic [6:0]   first_row;
        logic         found;
        logic         refill;

        // Find the lowest free row
        assign first_free = free & (~free + 128'd1);
        assign found      = free != '0;

        always_comb begin
            first_row = 7'd0;
            for (int row = 0; row < 128; row++) begin
                if (first_free[row]) begin
                    first_row = first_row | 7'(row);
                end
            end
        end

        assign refill = ~ready[memory] | take[memory];

        // Keep one reserved row ready for the next leaf
        always_ff @(posedge clk) begin
            if (reset) begin
                free          <= '1;
                ready[memory] <= 1'b0;
            end else begin
                for (int row = 0; row < 128; row++) begin
                    if (release_valid[memory] && release_row[7 * memory +: 7] == 7'(row)) begin
                        free[row] <= 1'b1;
                    end else if (refill && first_free[row]) begin
                        free[row] <= 1'b0;
                    end
                end
                if (refill) begin
                    ready[memory] <= found;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (refill) begin
                ready_row[7 * memory +: 7] <= first_row;
            end
        end
    end

endmodule
