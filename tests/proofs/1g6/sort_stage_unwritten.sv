// Proof top: a memory stage that never writes its memory
module sort_stage_unwritten #(
    parameter int LEVEL = 2
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        in_valid,
    input  logic [38:0] in_entry
);

    logic [38:0] stage_entry;
    logic        out_valid;
    logic [38:0] out_entry;

    // Hold the key bits at zero
    // The proof script makes the key compare a free result, and no other
    // logic reads the key bits.
    assign stage_entry = {37'd0, in_entry[1:0]};

    amla_sort_stage_memory #(
        .LEVEL (LEVEL)
    ) u_stage (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (in_valid),
        .in_entry  (stage_entry),
        .out_valid (out_valid),
        .out_entry (out_entry)
    );

    // Reset in the first cycle, then runs with no gap inside
    logic started;

    sort_input_rules #(
        .LEVEL (LEVEL)
    ) u_rules (
        .clk      (clk),
        .reset    (reset),
        .in_valid (in_valid),
        .in_last  (stage_entry[0]),
        .started  (started)
    );

    // Nothing is written, so no read follows a link
    always_comb begin
        if (started) begin
            assert (u_stage.written[0] == '0 && u_stage.written[1] == '0 && !u_stage.write_enable);
        end
    end

endmodule
