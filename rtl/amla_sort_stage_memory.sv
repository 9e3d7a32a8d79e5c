// Sorter merge stage with a memory for its queues
module amla_sort_stage_memory #(
    parameter int LEVEL = 5
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        in_valid,
    input  logic [38:0] in_entry,
    output logic        out_valid,
    output logic [38:0] out_entry
);

    localparam int ROWS = 1 << LEVEL;
    localparam int WORD = (LEVEL == 5) ? 46 : 64;

    logic             in_queue;
    logic             in_run_end;
    logic [39:0]      entry;
    logic             pop [2];

    logic [39:0]      head [2];
    logic             head_valid [2];
    logic [39:0]      next [2];
    logic             next_valid [2];
    logic             next_pending [2];
    logic [39:0]      held_first [2];
    logic [39:0]      held_second [2];
    logic [LEVEL-1:0] held_first_row [2];
    logic [LEVEL-1:0] held_second_row [2];
    logic [1:0]       held_count [2];
    logic [LEVEL:0]   written [2];
    logic [LEVEL-1:0] first_row [2];
    logic [LEVEL-1:0] second_row [2];
    logic             second_pending [2];

    logic             arrive [2];
    logic             beyond_empty [2];
    logic             from_memory [2];
    logic             from_held [2];
    logic             bypass [2];
    logic             to_held [2];
    logic             write [2];

    logic             read_enable;
    logic [LEVEL-1:0] read_address;
    logic [WORD-1:0]  read_data;
    logic [39:0]      read_entry;
    logic [LEVEL-1:0] read_link;
    logic             write_enable;
    logic [LEVEL-1:0] write_address;
    logic [WORD-1:0]  write_data;

    logic [ROWS-1:0]  free;
    logic [ROWS-1:0]  taken_row;
    logic [LEVEL-1:0] new_row;
    logic             allocate;
    logic [ROWS-1:0]  release_rows;

    amla_sort_control #(
        .LEVEL (LEVEL)
    ) u_control (
        .clk          (clk),
        .reset        (reset),
        .in_valid     (in_valid),
        .in_last      (in_entry[0]),
        .in_queue     (in_queue),
        .in_run_end   (in_run_end),
        .head_a_valid (head_valid[0]),
        .head_a       (head[0]),
        .head_b_valid (head_valid[1]),
        .head_b       (head[1]),
        .pop_a        (pop[0]),
        .pop_b        (pop[1]),
        .out_valid    (out_valid),
        .out_entry    (out_entry)
    );

    assign entry = {in_entry, in_run_end};
    assign read_entry = read_data[39:0];
    assign read_link = read_data[40 +: LEVEL];

    // Each queue is its two head registers, then entries written to the
    // memory, then the last two arrivals, which are held until the row of
    // the entry after next is known. Each written entry links to the row of
    // the entry after next, so reads of one queue alternate between two
    // chains and the next address is always in a register.
    for (genvar q = 0; q < 2; q++) begin : g_queue
        logic refill;
        logic [LEVEL:0] written_after_read;

        assign arrive[q] = in_valid && (in_queue == q[0]);
        assign beyond_empty[q] = (written[q] == '0) && (held_count[q] == 2'd0);
        assign refill = pop[q] && !beyond_empty[q];
        assign from_memory[q] = refill && (written[q] != '0);
        assign from_held[q] = refill && (written[q] == '0);
        assign bypass[q] = arrive[q] && beyond_empty[q] && (pop[q] || !next_valid[q]);
        assign to_held[q] = arrive[q] && !bypass[q];
        assign write[q] = to_held[q] && (held_count[q] == 2'd2) && !from_held[q];
        assign written_after_read = written[q] - from_memory[q];

        // Advance head registers
        always_ff @(posedge clk) begin
            if (reset) begin
                head_valid[q] <= 1'b0;
                next_valid[q] <= 1'b0;
                next_pending[q] <= 1'b0;
            end else if (pop[q]) begin
                if (next_valid[q]) begin
                    head_valid[q] <= 1'b1;
                    next_valid[q] <= refill || bypass[q];
                    next_pending[q] <= from_memory[q];
                end else begin
                    head_valid[q] <= bypass[q];
                end
            end else begin
                next_pending[q] <= 1'b0;
                if (bypass[q]) begin
                    if (head_valid[q]) begin
                        next_valid[q] <= 1'b1;
                    end else begin
                        head_valid[q] <= 1'b1;
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (pop[q]) begin
                if (next_valid[q]) begin
                    head[q] <= next_pending[q] ? read_entry : next[q];
                    if (from_held[q]) begin
                        next[q] <= held_first[q];
                    end else if (bypass[q]) begin
                        next[q] <= entry;
                    end
                end else if (bypass[q]) begin
                    head[q] <= entry;
                end
            end else if (next_pending[q]) begin
                next[q] <= read_entry;
            end else if (bypass[q]) begin
                if (head_valid[q]) begin
                    next[q] <= entry;
                end else begin
                    head[q] <= entry;
                end
            end
        end

        // Hold the last two arrivals
        always_ff @(posedge clk) begin
            if (reset) begin
                held_count[q] <= 2'd0;
            end else begin
                held_count[q] <= held_count[q] - (from_held[q] || write[q]) + to_held[q];
            end
        end

        always_ff @(posedge clk) begin
            if (from_held[q] || write[q]) begin
                if (to_held[q] && (held_count[q] == 2'd1)) begin
                    held_first[q] <= entry;
                    held_first_row[q] <= new_row;
                end else begin
                    held_first[q] <= held_second[q];
                    held_first_row[q] <= held_second_row[q];
                end
                if (to_held[q] && (held_count[q] == 2'd2)) begin
                    held_second[q] <= entry;
                    held_second_row[q] <= new_row;
                end
            end else if (to_held[q]) begin
                if (held_count[q] == 2'd0) begin
                    held_first[q] <= entry;
                    held_first_row[q] <= new_row;
                end else begin
                    held_second[q] <= entry;
                    held_second_row[q] <= new_row;
                end
            end
        end

        // Follow the written entries
        always_ff @(posedge clk) begin
            if (reset) begin
                written[q] <= '0;
                second_pending[q] <= 1'b0;
            end else begin
                written[q] <= written_after_read + write[q];
                if (from_memory[q]) begin
                    second_pending[q] <= (written[q] > 2);
                end else begin
                    second_pending[q] <= 1'b0;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (from_memory[q]) begin
                first_row[q] <= second_pending[q] ? read_link : second_row[q];
            end else if (second_pending[q]) begin
                second_row[q] <= read_link;
            end
            if (write[q] && (written_after_read == 0)) begin
                first_row[q] <= held_first_row[q];
            end
            if (write[q] && (written_after_read == 1)) begin
                second_row[q] <= held_first_row[q];
            end
        end

        // Head registers stay full while entries wait behind them
        always_ff @(posedge clk) begin
            if (!reset) begin
                assert (beyond_empty[q] || (head_valid[q] && next_valid[q]));
            end
        end
    end

    // Read for the queue that pops
    assign read_enable = from_memory[0] || from_memory[1];
    assign read_address = pop[1] ? first_row[1] : first_row[0];

    // Write the oldest held entry with its link
    assign write_enable = write[0] || write[1];
    assign write_address = in_queue ? held_first_row[1] : held_first_row[0];

    always_comb begin
        write_data = '0;
        write_data[39:0] = in_queue ? held_first[1] : held_first[0];
        write_data[40 +: LEVEL] = new_row;
    end

    if (LEVEL == 5) begin : g_rows_32
        amla_sram_32x46 u_memory (
            .clk           (clk),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data)
        );
    end else if (LEVEL == 6) begin : g_rows_64
        amla_sram_64x64 u_memory (
            .clk           (clk),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data)
        );
    end else begin : g_rows_128
        amla_sram_128x64 u_memory (
            .clk           (clk),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data)
        );
    end

    // Find the lowest free row with a tree of any-free bits
    for (genvar j = 0; j <= LEVEL; j++) begin : g_tree
        logic [ROWS-1:0]  any_free;
        logic [LEVEL-1:0] index [ROWS];

        for (genvar i = 0; i < ROWS; i++) begin : g_node
            if (j == 0) begin : g_leaf
                assign any_free[i] = free[i];
                assign index[i] = '0;
            end else if (i < (ROWS >> j)) begin : g_join
                assign any_free[i] = g_tree[j-1].any_free[2*i] || g_tree[j-1].any_free[2*i+1];
                assign index[i] = g_tree[j-1].any_free[2*i]
                                ? g_tree[j-1].index[2*i]
                                : (g_tree[j-1].index[2*i+1] | LEVEL'(1 << (j - 1)));
            end else begin : g_unused
                assign any_free[i] = 1'b0;
                assign index[i] = '0;
            end
        end
    end

    assign new_row = g_tree[LEVEL].index[0];

    // Take a row for each held arrival and return each row read or forwarded
    assign allocate = to_held[0] || to_held[1];

    always_comb begin
        taken_row = '0;
        taken_row[new_row] = allocate;
    end

    always_comb begin
        release_rows = '0;
        if (read_enable) begin
            release_rows[read_address] = 1'b1;
        end
        if (from_held[0]) begin
            release_rows[held_first_row[0]] = 1'b1;
        end
        if (from_held[1]) begin
            release_rows[held_first_row[1]] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            free <= '1;
        end else begin
            free <= (free & ~taken_row) | release_rows;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!allocate || (free != '0));
        end
    end

endmodule
