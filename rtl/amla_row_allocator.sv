// Free rows of the builder memories
module amla_row_allocator (
    input  logic        clk,
    input  logic        reset,

    input  logic [1:0]  take,
    output logic [1:0]  ready,
    output logic [13:0] ready_row,

    input  logic [1:0]  release_valid,
    input  logic [13:0] release_row,

    output logic        short
);

    logic [1:0] memory_short;

    assign short = memory_short != 2'd0;

    for (genvar memory = 0; memory < 2; memory++) begin : g_memory
        logic [127:0] free;
        logic [6:0]   first_row;
        logic         found;
        logic         refill;

        // Find the lowest free row: first the group of eight, then the row
        logic [15:0] group_free;
        logic [15:0] first_group;
        logic [3:0]  group;
        logic [7:0]  group_rows;
        logic [7:0]  first_in_group;
        logic [2:0]  row_in_group;

        for (genvar part = 0; part < 16; part++) begin : g_group
            assign group_free[part] = free[8 * part +: 8] != 8'd0;
        end

        assign first_group    = group_free & (~group_free + 16'd1);
        assign group_rows     = free[8 * group +: 8];
        assign first_in_group = group_rows & (~group_rows + 8'd1);
        assign found          = group_free != 16'd0;
        assign first_row      = {group, row_in_group};

        always_comb begin
            group        = 4'd0;
            row_in_group = 3'd0;
            for (int part = 0; part < 16; part++) begin
                if (first_group[part]) begin
                    group = group | 4'(part);
                end
            end
            for (int row = 0; row < 8; row++) begin
                if (first_in_group[row]) begin
                    row_in_group = row_in_group | 3'(row);
                end
            end
        end

        assign refill = ~ready[memory] | take[memory];

        // Count the free rows behind the ready one
        logic [7:0] free_rows;

        always_ff @(posedge clk) begin
            if (reset) begin
                free_rows <= 8'd128;
            end else begin
                free_rows <= free_rows + {7'd0, release_valid[memory]} - {7'd0, refill & found};
            end
        end

        assign memory_short[memory] = free_rows < 8'd2;

        // Keep one reserved row ready for the next leaf
        always_ff @(posedge clk) begin
            if (reset) begin
                free          <= '1;
                ready[memory] <= 1'b0;
            end else begin
                for (int row = 0; row < 128; row++) begin
                    if (release_valid[memory] && release_row[7 * memory +: 7] == 7'(row)) begin
                        free[row] <= 1'b1;
                    end else if (refill && found && first_row == 7'(row)) begin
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
