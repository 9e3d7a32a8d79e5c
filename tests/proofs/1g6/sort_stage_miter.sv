// Proof top: sorter merge stage against the released stage
module sort_stage_miter #(
    parameter int LEVEL   = 0,
    parameter bit MEMORY  = 0,
    parameter int LATENCY = 0,
    parameter bit PAYLOAD = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        in_valid,
    input  logic [38:0] in_entry
);

    logic [38:0] stage_entry;
    logic        released_valid;
    logic [38:0] released_entry;
    logic        grade_valid;
    logic [38:0] grade_entry;

    // Hold the key bits at zero in the data-independent proof
    // Tied in the netlist rather than assumed, so that the key bits of the
    // memories and window registers drop out and the bounded proof reaches
    // further in the same time.
    assign stage_entry = PAYLOAD ? {37'd0, in_entry[1:0]} : in_entry;

    if (MEMORY) begin : g_memory
        released_amla_sort_stage_memory #(
            .LEVEL (LEVEL)
        ) u_released (
            .clk       (clk),
            .reset     (reset),
            .in_valid  (in_valid),
            .in_entry  (stage_entry),
            .out_valid (released_valid),
            .out_entry (released_entry)
        );

        amla_sort_stage_memory #(
            .LEVEL (LEVEL)
        ) u_grade (
            .clk       (clk),
            .reset     (reset),
            .in_valid  (in_valid),
            .in_entry  (stage_entry),
            .out_valid (grade_valid),
            .out_entry (grade_entry)
        );
    end else begin : g_registers
        released_amla_sort_stage #(
            .LEVEL (LEVEL)
        ) u_released (
            .clk       (clk),
            .reset     (reset),
            .in_valid  (in_valid),
            .in_entry  (stage_entry),
            .out_valid (released_valid),
            .out_entry (released_entry)
        );

        amla_sort_stage #(
            .LEVEL (LEVEL)
        ) u_grade (
            .clk       (clk),
            .reset     (reset),
            .in_valid  (in_valid),
            .in_entry  (stage_entry),
            .out_valid (grade_valid),
            .out_entry (grade_entry)
        );
    end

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

    // One bit of payload
    // With PAYLOAD set, the proof script gives both copies one free compare
    // result in place of their key compares, and the entries carry one bit
    // above the last flag. Past the compare, no logic reads those bits, so
    // agreement for every merge order and every one-bit payload stands for
    // every key. The free compare stands for the real one because both
    // copies present the same heads to it.
    if (PAYLOAD) begin : g_payload
        logic        released_a_valid;
        logic        released_b_valid;
        logic [39:0] released_a;
        logic [39:0] released_b;
        logic        grade_a_valid;
        logic        grade_b_valid;
        logic [39:0] grade_a;
        logic [39:0] grade_b;

        assign {released_a_valid, released_a, released_b_valid, released_b}
             = {g_memory.u_released.u_control.head_a_valid, g_memory.u_released.u_control.head_a,
                g_memory.u_released.u_control.head_b_valid, g_memory.u_released.u_control.head_b};
        assign {grade_a_valid, grade_a, grade_b_valid, grade_b}
             = {g_memory.u_grade.u_control.head_a_valid, g_memory.u_grade.u_control.head_a,
                g_memory.u_grade.u_control.head_b_valid, g_memory.u_grade.u_control.head_b};

        always_comb begin
            if (started) begin
                assert (grade_a_valid == released_a_valid);
                assert (grade_b_valid == released_b_valid);
                if (released_a_valid) begin
                    assert (grade_a == released_a);
                end
                if (released_b_valid) begin
                    assert (grade_b == released_b);
                end
            end
        end
    end

    // Compare the merged entries LATENCY cycles later
    logic        valid_due;
    logic [38:0] entry_due;

    proof_delay #(
        .WIDTH (40),
        .DEPTH (LATENCY)
    ) u_due (
        .clk (clk),
        .in  ({released_valid, released_entry}),
        .out ({valid_due, entry_due})
    );

    always_comb begin
        if (started) begin
            assert (grade_valid == valid_due);
            if (valid_due) begin
                assert (grade_entry == entry_due);
            end
        end
    end

endmodule
