// Sorter merge stage with register queues
module amla_sort_stage #(
    parameter int LEVEL = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        in_valid,
    input  logic [38:0] in_entry,
    output logic        out_valid,
    output logic [38:0] out_entry
);

    // Queue A fills the slots from the bottom and queue B from the top, so
    // both heads sit in fixed registers. The merge stalls only while the
    // stage holds at most one run, so one run and one arrival always fit.
    localparam int SLOTS = (1 << LEVEL) + 1;

    logic [39:0]      slot [SLOTS];
    logic [SLOTS-1:0] used_a;
    logic [SLOTS-1:0] used_b;
    logic [SLOTS-1:0] write_a;
    logic [SLOTS-1:0] write_b;
    logic             in_queue;
    logic             in_run_end;
    logic [39:0]      entry;
    logic             push_a;
    logic             push_b;
    logic             pop_a;
    logic             pop_b;

    amla_sort_control #(
        .LEVEL (LEVEL)
    ) u_control (
        .clk          (clk),
        .reset        (reset),
        .in_valid     (in_valid),
        .in_last      (in_entry[0]),
        .in_queue     (in_queue),
        .in_run_end   (in_run_end),
        .head_a_valid (used_a[0]),
        .head_a       (slot[0]),
        .head_b_valid (used_b[SLOTS-1]),
        .head_b       (slot[SLOTS-1]),
        .pop_a        (pop_a),
        .pop_b        (pop_b),
        .out_valid    (out_valid),
        .out_entry    (out_entry)
    );

    assign entry = {in_entry, in_run_end};
    assign push_a = in_valid && !in_queue;
    assign push_b = in_valid && in_queue;

    // Find the tail slot of each queue
    for (genvar k = 0; k < SLOTS; k++) begin : g_tail
        logic a_above;
        logic a_below;
        logic b_above;
        logic b_below;

        if (k == SLOTS - 1) begin : g_top
            assign a_above = 1'b0;
            assign b_above = 1'b1;
        end else begin : g_inner_top
            assign a_above = used_a[k+1];
            assign b_above = used_b[k+1];
        end

        if (k == 0) begin : g_bottom
            assign a_below = 1'b1;
            assign b_below = 1'b0;
        end else begin : g_inner_bottom
            assign a_below = used_a[k-1];
            assign b_below = used_b[k-1];
        end

        assign write_a[k] = pop_a ? (used_a[k] && !a_above) : (!used_a[k] && a_below);
        assign write_b[k] = pop_b ? (used_b[k] && !b_below) : (!used_b[k] && b_above);
    end

    // Track occupied slots
    always_ff @(posedge clk) begin
        if (reset) begin
            used_a <= '0;
            used_b <= '0;
        end else begin
            if (push_a && !pop_a) begin
                used_a <= {used_a[SLOTS-2:0], 1'b1};
            end else if (pop_a && !push_a) begin
                used_a <= {1'b0, used_a[SLOTS-1:1]};
            end
            if (push_b && !pop_b) begin
                used_b <= {1'b1, used_b[SLOTS-1:1]};
            end else if (pop_b && !push_b) begin
                used_b <= {used_b[SLOTS-2:0], 1'b0};
            end
        end
    end

    // Shift, fill or hold each slot
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
        logic        load;
        logic [39:0] next;
        logic        shift_a;
        logic        shift_b;

        if (k == SLOTS - 1) begin : g_top
            assign shift_a = 1'b0;
        end else begin : g_inner_top
            assign shift_a = pop_a && used_a[k+1];
        end

        if (k == 0) begin : g_bottom
            assign shift_b = 1'b0;
        end else begin : g_inner_bottom
            assign shift_b = pop_b && used_b[k-1];
        end

        always_comb begin
            load = 1'b1;
            next = entry;
            if ((push_a && write_a[k]) || (push_b && write_b[k])) begin
                next = entry;
            end else if (shift_a) begin
                next = slot[(k + 1) % SLOTS];
            end else if (shift_b) begin
                next = slot[(k + SLOTS - 1) % SLOTS];
            end else begin
                load = 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (load) begin
                slot[k] <= next;
            end
        end
    end

    // Queues never overlap
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert ((used_a & used_b) == '0);
        end
    end

endmodule
