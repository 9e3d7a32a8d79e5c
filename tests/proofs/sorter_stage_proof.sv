// Proof top: one merge stage of the lane's sorter
//
// The sorter is clocked by the lane clock alone, so a stopped lane clock
// only leaves out edges and the proof runs on that clock as a free-running
// one. Assumed: each run of 2**LEVEL entries arrives at the stage with no
// gap inside it (a run ends at the chunk's last entry or at its 2**LEVEL-th).
// Asserted: each merged run of 2**(LEVEL+1) entries leaves with no gap
// inside it. The stage's output is the next stage's input, so the stages'
// proofs chain from the first stage, whose runs are single entries, to the
// last, whose merged runs are whole chunks of up to 256 entries.
module sorter_stage_proof #(
    parameter int LEVEL = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        in_valid,
    input  logic [38:0] in_entry
);
    logic        out_valid;
    logic [38:0] out_entry;

    if (LEVEL < 5) begin : g_registers
        amla_sort_stage #(.LEVEL(LEVEL)) u_stage (
            .clk(clk), .reset(reset), .in_valid(in_valid), .in_entry(in_entry),
            .out_valid(out_valid), .out_entry(out_entry));
    end else begin : g_memory
        amla_sort_stage_memory #(.LEVEL(LEVEL)) u_stage (
            .clk(clk), .reset(reset), .in_valid(in_valid), .in_entry(in_entry),
            .out_valid(out_valid), .out_entry(out_entry));
    end

    // Start in reset
    logic started = 1'b0;

    always_ff @(posedge clk) started <= 1'b1;

    always_comb if (!started) assume (reset);

    // Each entry's position within its chunk, at the input and the output.
    // Bit 0 of an entry is the chunk's last flag.
    localparam logic [8:0] IN_MASK  = (9'd1 << LEVEL) - 9'd1;
    localparam logic [8:0] OUT_MASK = (9'd2 << LEVEL) - 9'd1;

    logic [8:0] in_position;
    logic [8:0] out_position;
    logic       inside_in;
    logic       inside_out;

    always_ff @(posedge clk) begin
        if (reset) begin
            in_position  <= '0;
            out_position <= '0;
            inside_in    <= 1'b0;
            inside_out   <= 1'b0;
        end else begin
            if (in_valid) begin
                in_position <= in_entry[0] ? '0 : in_position + 9'd1;
                inside_in   <= !(in_entry[0] || ((in_position & IN_MASK) == IN_MASK));
            end
            if (out_valid) begin
                out_position <= out_entry[0] ? '0 : out_position + 9'd1;
                inside_out   <= !(out_entry[0] || ((out_position & OUT_MASK) == OUT_MASK));
            end
        end
    end

    always_comb if (started && !reset && inside_in) assume (in_valid);

    always_comb if (started && !reset && inside_out) assert (out_valid);

    // Invariants of the register stages
    // They make the property inductive in one step. Each is asserted, so
    // none narrows the inputs. The memory stages keep the bare property.
    if (LEVEL >= 1 && LEVEL < 5) begin : g_invariants
        localparam int RUN = 1 << LEVEL;
        localparam int SLOTS = RUN + 1;
        localparam int COUNT = LEVEL + 2;

        logic [SLOTS-1:0] used_a;
        logic [SLOTS-1:0] used_b;
        logic [SLOTS-1:0] run_end;
        logic [SLOTS-1:0] chunk_end;
        logic [8:0]       count_a;
        logic [8:0]       count_b;
        logic [8:0]       tail_a;
        logic [8:0]       tail_b;
        logic [8:0]       chunk_ends_a;
        logic             has_end_a;
        logic [8:0]       first_end_a;
        logic [8:0]       last_end_a;
        logic [8:0]       head_popped;
        logic [8:0]       run_position;
        logic             in_a;
        logic             in_b;
        logic             at_b;
        logic [LEVEL:0]   position;
        logic             a_only;
        logic             a_done;
        logic             b_done;
        logic             b_started;
        logic [1:0]       b_waiting;
        logic             count_match;
        logic             pair_chunk_end;
        logic             pop;
        logic [COUNT-1:0] a_only_in;
        logic [COUNT-1:0] a_only_out;
        logic [COUNT-1:0] a_only_pending;
        logic [8:0]       popped_a;
        logic [8:0]       popped_b;
        logic [8:0]       popped;
        logic             pop_a;
        logic             pop_b;
        logic             finish;

        // Count the current pair's pops from each queue
        assign pop_a  = g_registers.u_stage.pop_a;
        assign pop_b  = g_registers.u_stage.pop_b;
        assign finish = g_registers.u_stage.u_control.finish;

        always_ff @(posedge clk) begin
            if (reset || finish) begin
                popped_a <= '0;
                popped_b <= '0;
            end else begin
                popped_a <= popped_a + 9'(pop_a);
                popped_b <= popped_b + 9'(pop_b);
            end
        end

        assign popped = popped_a + popped_b;

        // Read the queues and the merge control
        assign used_a = g_registers.u_stage.used_a;
        assign used_b = g_registers.u_stage.used_b;
        for (genvar k = 0; k < SLOTS; k++) begin : g_flags
            assign run_end[k]   = g_registers.u_stage.slot[k][0];
            assign chunk_end[k] = g_registers.u_stage.slot[k][1];
        end

        assign position       = g_registers.u_stage.u_control.position;
        assign a_only         = g_registers.u_stage.u_control.a_only;
        assign a_done         = g_registers.u_stage.u_control.a_done;
        assign b_done         = g_registers.u_stage.u_control.b_done;
        assign b_started      = g_registers.u_stage.u_control.b_started;
        assign b_waiting      = g_registers.u_stage.u_control.b_waiting;
        assign count_match    = g_registers.u_stage.u_control.count_match;
        assign pair_chunk_end = g_registers.u_stage.u_control.pair_chunk_end;
        assign a_only_in      = g_registers.u_stage.u_control.a_only_in;
        assign a_only_out     = g_registers.u_stage.u_control.a_only_out;

        assign a_only_pending = a_only_in - a_only_out;
        assign pop = pop_a || pop_b;

        always_comb begin
            count_a = '0;
            count_b = '0;
            chunk_ends_a = '0;
            has_end_a = 1'b0;
            first_end_a = '0;
            last_end_a = '0;
            for (int k = 0; k < SLOTS; k++) begin
                count_a = count_a + 9'(used_a[k]);
                count_b = count_b + 9'(used_b[k]);
                chunk_ends_a = chunk_ends_a + 9'(used_a[k] && chunk_end[k]);
            end
            for (int k = SLOTS - 1; k >= 0; k--) begin
                if (used_a[k] && run_end[k]) begin
                    has_end_a = 1'b1;
                    first_end_a = 9'(k);
                end
            end
            for (int k = 0; k < SLOTS; k++) begin
                if (used_a[k] && run_end[k]) begin
                    last_end_a = 9'(k);
                end
            end
        end

        assign tail_a = count_a - 9'd1;
        assign tail_b = 9'(SLOTS) - count_b;
        assign head_popped = a_done ? 9'd0 : popped_a;
        assign run_position = in_position & 9'(RUN - 1);
        assign in_a = inside_in && !in_position[LEVEL];
        assign in_b = inside_in && in_position[LEVEL];
        assign at_b = !inside_in && in_position[LEVEL];

        // Check the queues' shape
        for (genvar k = 0; k < SLOTS; k++) begin : g_slot_shape
            always_comb if (started) begin
                if (k + 1 < SLOTS) begin
                    assert (!used_a[(k + 1) % SLOTS] || used_a[k]);
                    assert (!used_b[k] || used_b[(k + 1) % SLOTS]);
                end
                assert (!(used_a[k] && used_b[k]));
                assert (!(used_a[k] || used_b[k]) || !chunk_end[k] || run_end[k]);
                if (used_b[k] && run_end[k]) begin
                    assert (9'(k) == tail_b);
                end
                // Check that a run in queue A short of its chunk's end holds RUN entries
                if (used_a[k] && run_end[k] && !chunk_end[k]) begin
                    for (int j = 1; j < RUN; j++) begin
                        if (k - j >= 0) assert (!run_end[(k - j + SLOTS) % SLOTS]);
                    end
                    if (k - RUN >= 0) assert (run_end[(k - RUN + SLOTS) % SLOTS]);
                end
                // Check that later runs in queue A end their chunks, but for one still arriving
                if (used_a[k] && run_end[k] && !chunk_end[k]) begin
                    assert ((9'(k) == first_end_a && !a_done) || (9'(k) == tail_a && at_b));
                end
                if (used_a[k] && run_end[k] && chunk_end[k] && (k - RUN >= 0)) begin
                    assert (|(run_end >> ((k - RUN + SLOTS) % SLOTS) & SLOTS'((1 << RUN) - 1)));
                end
            end
        end

        always_comb if (started) begin
            // Compare the proof's counters with the stage's
            assert (position == in_position[LEVEL:0]);
            assert (inside_in == (run_position != '0));
            assert (inside_out == ((out_position & OUT_MASK) != '0));
            if (out_valid && out_entry[0]) begin
                assert (popped == '0);
            end else begin
                assert (((out_position + 9'(out_valid)) & OUT_MASK) == popped);
            end

            assert (count_a + count_b <= 9'(SLOTS));
            assert (count_match == (a_only_pending == '0));
            assert (a_only_pending == COUNT'(chunk_ends_a));
            assert (b_waiting == 2'(count_b != '0 && !b_started));
            assert (b_started == (popped_b != '0));
            assert (a_done == (popped_a == 9'(RUN)));
            assert (popped_a <= 9'(RUN));
            assert (popped_b <= 9'(RUN));
            assert (!pair_chunk_end || b_done);
            if (b_done) begin
                assert (b_started && count_b == '0 && !a_done);
                assert (pair_chunk_end || popped_b == 9'(RUN));
            end
            if (a_done) assert (b_waiting != '0 || b_started);
            if (b_started && !b_done) assert (count_b != '0);
            if (a_only) assert (popped_b == '0 && has_end_a && chunk_end[first_end_a]);
            if (!a_done && (b_waiting != '0 || b_started)) assert (has_end_a && !chunk_end[first_end_a]);
            if (popped != '0) assert (b_waiting != '0 || b_started || a_only);
            if (has_end_a && !chunk_end[first_end_a] && !a_done && b_waiting == '0 && !b_started) begin
                assert (at_b && first_end_a == tail_a && popped == '0);
            end
            if (popped != '0 || b_waiting != '0 || a_only) assert (pop);
            if (!pop) assert (count_a + count_b <= 9'(RUN));

            // Bound the first run in queue A
            if (has_end_a) begin
                if (chunk_end[first_end_a]) assert (head_popped + first_end_a + 9'd1 <= 9'(RUN));
                else assert (head_popped + first_end_a + 9'd1 == 9'(RUN));
            end

            // Match the tail of queue A to the input
            if (in_a) begin
                assert (count_a != '0 && !run_end[tail_a]);
                if (has_end_a) assert (tail_a - last_end_a == run_position);
                else assert (count_a == run_position && head_popped == '0);
            end else if (count_a != '0) begin
                assert (run_end[tail_a]);
            end
            if (at_b) begin
                assert (count_a >= 9'(RUN) && !chunk_end[tail_a]);
                if (first_end_a == tail_a) assert (a_done || (b_waiting == '0 && !b_started && popped == '0));
            end

            // Match queue B to the input
            if (in_b) begin
                assert (count_b != '0 && !run_end[tail_b]);
                assert (count_b + popped_b == run_position);
                assert (popped + 9'd1 == run_position);
                assert (count_a == (a_done ? 9'd0 : 9'(RUN) - popped_a));
            end else if (count_b != '0) begin
                assert (run_end[tail_b]);
                if (chunk_end[tail_b]) assert (count_b + popped_b <= 9'(RUN));
                else assert (count_b + popped_b == 9'(RUN));
            end
        end
    end
endmodule
