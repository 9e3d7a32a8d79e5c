// Sorter stage merge control
module amla_sort_control #(
    parameter int LEVEL = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        in_valid,
    input  logic        in_last,
    output logic        in_queue,
    output logic        in_run_end,
    input  logic        head_a_valid,
    input  logic [39:0] head_a,
    input  logic        head_b_valid,
    input  logic [39:0] head_b,
    output logic        pop_a,
    output logic        pop_b,
    output logic        out_valid,
    output logic [38:0] out_entry
);

    localparam int COUNT = LEVEL + 2;

    logic [LEVEL:0]   position;
    logic             run_start;
    logic             b_start;
    logic             a_only_end;
    logic [COUNT-1:0] a_only_in;
    logic [COUNT-1:0] a_only_out;
    logic [1:0]       b_waiting;
    logic             a_only_finish;
    logic             count_match;
    logic             a_done;
    logic             b_done;
    logic             b_started;
    logic             pair_chunk_end;
    logic             a_only;
    logic             a_wins;
    logic             pop;
    logic [39:0]      winner;
    logic             finish;

    // Classify arriving entry
    assign in_queue = position[LEVEL];

    if (LEVEL == 0) begin : g_single
        assign in_run_end = 1'b1;
        assign run_start = 1'b1;
    end else begin : g_runs
        assign in_run_end = in_last || (&position[LEVEL-1:0]);
        assign run_start = (position[LEVEL-1:0] == '0);
    end

    assign b_start = in_valid && in_queue && run_start;
    assign a_only_end = in_valid && !in_queue && in_last;

    // Count positions within the chunk
    always_ff @(posedge clk) begin
        if (reset) begin
            position <= '0;
        end else if (in_valid) begin
            position <= in_last ? '0 : position + 1'b1;
        end
    end

    // Count pairs that end inside their first run
    always_ff @(posedge clk) begin
        if (reset) begin
            a_only_in <= '0;
        end else if (a_only_end) begin
            a_only_in <= a_only_in + 1'b1;
        end
    end

    // Count second runs that have begun to arrive but not to leave. While
    // one waits, the pair being merged has a second run: a stage holds at
    // most one run and one arrival, so a single-run pair has always left
    // before a later pair's second run can arrive.
    always_ff @(posedge clk) begin
        if (reset) begin
            b_waiting <= '0;
        end else begin
            b_waiting <= b_waiting + b_start - (pop_b && !b_started);
        end
    end

    // Compare the pair counts in a register
    // The next flag is picked by the late finish signal from comparisons of
    // registers, so the counters stay out of the merge loop.
    assign a_only_finish = finish && a_only;

    always_ff @(posedge clk) begin
        if (reset) begin
            count_match <= 1'b1;
        end else if (a_only_end && !a_only_finish) begin
            count_match <= (a_only_in + 1'b1 == a_only_out);
        end else if (a_only_finish && !a_only_end) begin
            count_match <= (a_only_in == a_only_out + 1'b1);
        end
    end

    // Choose the next entry
    assign a_only = !b_started && (b_waiting == '0) && !count_match;

    assign a_wins = head_a[39:2] < head_b[39:2];

    always_comb begin
        pop_a = 1'b0;
        pop_b = 1'b0;
        if (a_only || b_done) begin
            pop_a = head_a_valid;
        end else if (a_done) begin
            pop_b = head_b_valid;
        end else if (head_a_valid && head_b_valid) begin
            pop_a = a_wins;
            pop_b = !a_wins;
        end
    end

    assign pop = pop_a || pop_b;
    assign winner = pop_a ? head_a : head_b;
    assign finish = pop && winner[0] && (pop_a ? (a_only || b_done) : a_done);

    // Track the pair
    always_ff @(posedge clk) begin
        if (reset) begin
            a_done <= 1'b0;
            b_done <= 1'b0;
            b_started <= 1'b0;
            pair_chunk_end <= 1'b0;
            a_only_out <= '0;
        end else if (finish) begin
            a_done <= 1'b0;
            b_done <= 1'b0;
            b_started <= 1'b0;
            pair_chunk_end <= 1'b0;
            if (a_only_finish) begin
                a_only_out <= a_only_out + 1'b1;
            end
        end else begin
            if (pop_a && head_a[0]) begin
                a_done <= 1'b1;
            end
            if (pop_b) begin
                b_started <= 1'b1;
                if (head_b[1]) begin
                    pair_chunk_end <= 1'b1;
                end
                if (head_b[0]) begin
                    b_done <= 1'b1;
                end
            end
        end
    end

    // Register merged entry
    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= pop;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            out_entry <= {winner[39:2], finish && (winner[1] || pair_chunk_end)};
        end
    end

endmodule
