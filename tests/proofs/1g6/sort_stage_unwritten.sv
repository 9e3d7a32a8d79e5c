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

    // Reset in the first cycle only
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        assume (reset == !started);
    end

    // Runs of 2**LEVEL entries arrive with no gap inside
    localparam logic [8:0] IN_MASK = (9'd1 << LEVEL) - 9'd1;

    logic [8:0] in_position;
    logic       inside_in;

    always_ff @(posedge clk) begin
        if (reset) begin
            in_position <= '0;
            inside_in   <= 1'b0;
        end else if (in_valid) begin
            in_position <= stage_entry[0] ? '0 : in_position + 9'd1;
            inside_in   <= !(stage_entry[0] || ((in_position & IN_MASK) == IN_MASK));
        end
    end

    always_comb begin
        if (started && inside_in) begin
            assume (in_valid);
        end
    end

    // Nothing is written, so no read follows a link
    always_comb begin
        if (started) begin
            assert (u_stage.written[0] == '0 && u_stage.written[1] == '0 && !u_stage.write_enable);
        end
    end

endmodule
