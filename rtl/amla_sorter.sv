// Merge sorter of key and index pairs
module amla_sorter (
    input  logic        clk,
    input  logic        reset,
    input  logic        in_valid,
    input  logic [29:0] in_key,
    input  logic [7:0]  in_index,
    input  logic        in_last,
    output logic        out_valid,
    output logic [29:0] out_key,
    output logic [7:0]  out_index,
    output logic        out_last
);

    logic        stage_valid [9];
    logic [38:0] stage_entry [9];

    // Register the arriving entry
    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid[0] <= 1'b0;
        end else begin
            stage_valid[0] <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            stage_entry[0] <= {in_key, in_index, in_last};
        end
    end

    // Merge runs of 2**s into runs of 2**(s+1)
    for (genvar s = 0; s < 8; s++) begin : g_stage
        if (s < 5) begin : g_registers
            amla_sort_stage #(
                .LEVEL (s)
            ) u_stage (
                .clk       (clk),
                .reset     (reset),
                .in_valid  (stage_valid[s]),
                .in_entry  (stage_entry[s]),
                .out_valid (stage_valid[s+1]),
                .out_entry (stage_entry[s+1])
            );
        end else begin : g_memory
            amla_sort_stage_memory #(
                .LEVEL (s)
            ) u_stage (
                .clk       (clk),
                .reset     (reset),
                .in_valid  (stage_valid[s]),
                .in_entry  (stage_entry[s]),
                .out_valid (stage_valid[s+1]),
                .out_entry (stage_entry[s+1])
            );
        end
    end

    assign out_valid = stage_valid[8];
    assign out_key = stage_entry[8][38:9];
    assign out_index = stage_entry[8][8:1];
    assign out_last = stage_entry[8][0];

endmodule
