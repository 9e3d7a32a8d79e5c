// Builder and encoder unit testbench
`timescale 1ns / 1ps

`ifndef JOB_DEPTH
`define JOB_DEPTH 6
`endif

module builder_tb;

    localparam int WORDS = 1 << 20;

    logic clk = 1'b0;
    logic reset = 1'b1;
    logic run;
    logic lane_clk;

    always #5 clk = ~clk;

    // Knobs
    int unsigned seed;
    int gap_percent;
    int stall_percent;
    int ready_percent;
    int ready_off_length;
    int chunk_gap;
    string vector_file;

    // Vectors
    logic [31:0] words [WORDS];
    int chunk_total;
    int chunk_offset [$];

    // Sorted stream
    logic        in_valid;
    logic [29:0] in_key;
    logic [7:0]  in_index;
    logic        in_last;

    // Record store and contexts
    logic        rs_read;
    logic        rs_buffer;
    logic [7:0]  rs_index;
    logic [59:0] rs_box;
    logic [31:0] rs_id;
    logic [59:0] store_box [2][256];
    logic [31:0] store_id [2][256];
    logic [1:0][25:0] ctx_node_base;
    logic [1:0][25:0] ctx_prim_base;
    logic        buffer_release;
    logic        hold_request;

    // Builder to encoder
    logic         record_valid;
    logic [25:0]  record_address;
    logic [7:0]   record_first;
    logic [7:0]   record_extra;
    logic         record_take;
    logic         job_valid;
    logic         job_parent;
    logic [3:0]   job_count;
    logic [63:0]  job_rows;
    logic [63:0]  job_refs;
    logic [7:0]   job_leaves;
    logic [59:0]  job_box;
    logic [5:0]   job_exponents;
    logic [7:0]   job_index;
    logic [1:0]   job_chunk;
    logic         job_take;
    logic [1:0]   job_leaving;
    logic         box_write;
    logic         box_memory;
    logic [6:0]   box_row;
    logic [59:0]  box_data;
    logic [1:0]   row_release;
    logic [13:0]  row_release_row;
    logic [103:0] node_bases;
    logic         build_done;
    logic [1:0]   build_chunk;
    logic         prim_valid;
    logic [25:0]  prim_address;
    logic [511:0] prim_data;
    logic         prim_take;

    // Line stream
    logic         line_valid;
    logic         line_ready;
    logic [31:0]  line_addr;
    logic [511:0] line_data;
    logic         line_build_last;
    logic [8:0]   line_count;

    amla_clock_gate u_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (1'b0),
        .gated_clk   (lane_clk)
    );

    amla_builder #(
        .JOB_DEPTH (`JOB_DEPTH)
    ) u_builder (
        .clk             (clk),
        .lane_clk        (lane_clk),
        .run             (run),
        .reset           (reset),
        .in_valid        (in_valid),
        .in_key          (in_key),
        .in_index        (in_index),
        .in_last         (in_last),
        .rs_read         (rs_read),
        .rs_buffer       (rs_buffer),
        .rs_index        (rs_index),
        .rs_box          (rs_box),
        .rs_id           (rs_id),
        .ctx_node_base   (ctx_node_base),
        .ctx_prim_base   (ctx_prim_base),
        .buffer_release  (buffer_release),
        .hold_request    (hold_request),
        .record_valid    (record_valid),
        .record_address  (record_address),
        .record_first    (record_first),
        .record_extra    (record_extra),
        .record_take     (record_take),
        .job_valid       (job_valid),
        .job_parent      (job_parent),
        .job_count       (job_count),
        .job_rows        (job_rows),
        .job_refs        (job_refs),
        .job_leaves      (job_leaves),
        .job_box         (job_box),
        .job_exponents   (job_exponents),
        .job_index       (job_index),
        .job_chunk       (job_chunk),
        .job_take        (job_take),
        .job_leaving     (job_leaving),
        .box_write       (box_write),
        .box_memory      (box_memory),
        .box_row         (box_row),
        .box_data        (box_data),
        .row_release     (row_release),
        .row_release_row (row_release_row),
        .node_bases      (node_bases),
        .build_done      (build_done),
        .build_chunk     (build_chunk),
        .prim_valid      (prim_valid),
        .prim_address    (prim_address),
        .prim_data       (prim_data),
        .prim_take       (prim_take)
    );

    amla_encoder u_encoder (
        .clk             (clk),
        .reset           (reset),
        .record_valid    (record_valid),
        .record_address  (record_address),
        .record_first    (record_first),
        .record_extra    (record_extra),
        .record_take     (record_take),
        .job_valid       (job_valid),
        .job_parent      (job_parent),
        .job_count       (job_count),
        .job_rows        (job_rows),
        .job_refs        (job_refs),
        .job_leaves      (job_leaves),
        .job_box         (job_box),
        .job_exponents   (job_exponents),
        .job_index       (job_index),
        .job_chunk       (job_chunk),
        .job_take        (job_take),
        .job_leaving     (job_leaving),
        .box_write       (box_write),
        .box_memory      (box_memory),
        .box_row         (box_row),
        .box_data        (box_data),
        .row_release     (row_release),
        .row_release_row (row_release_row),
        .node_bases      (node_bases),
        .build_done      (build_done),
        .build_chunk     (build_chunk),
        .prim_valid      (prim_valid),
        .prim_address    (prim_address),
        .prim_data       (prim_data),
        .prim_take       (prim_take),
        .line_valid      (line_valid),
        .line_ready      (line_ready),
        .line_addr       (line_addr),
        .line_data       (line_data),
        .line_build_last (line_build_last),
        .line_count      (line_count)
    );

    // Lane run register: hold and random lane stalls
    always @(posedge clk) begin
        if (reset) begin
            run <= 1'b1;
        end else begin
            run <= ~hold_request & ($urandom_range(99) >= stall_percent);
        end
    end

    // Record store: data after the lane edge that samples the read
    always @(posedge lane_clk) begin
        if (rs_read) begin
            rs_box <= store_box[rs_buffer][rs_index];
            rs_id  <= store_id[rs_buffer][rs_index];
        end
    end

    // Count buffer releases
    int released;

    always @(posedge clk) begin
        if (reset) begin
            released <= 0;
        end else if (buffer_release) begin
            released <= released + 1;
        end
    end

    // Expected lines
    logic [511:0] expected_data [int unsigned];
    int           expected_chunk [int unsigned];
    bit           seen [int unsigned];
    int           chunk_lines [int];
    int           chunk_seen [int];
    int           chunk_nodes [int];
    int unsigned  chunk_root [int];
    int           lines_expected;
    int           lines_seen;
    int           errors;

    // Stream the chunks in sorted order, loading each record buffer once it is free
    int chunk;
    int entry;
    int gap_left;
    bit loaded;
    bit feeding_done;

    task automatic load_chunk(input int number);
        int offset;
        int n;
        int buffer;
        offset = chunk_offset[number];
        n = words[offset];
        buffer = number % 2;
        ctx_node_base[buffer] = words[offset + 1][25:0];
        ctx_prim_base[buffer] = words[offset + 2][25:0];
        for (int a = 0; a < n; a++) begin
            int record;
            record = offset + 4 + 2 * n + 3 * a;
            store_box[buffer][a] = {words[record + 1][27:0], words[record]};
            store_id[buffer][a] = words[record + 2];
        end
    endtask

    task automatic present_entry();
        int offset;
        int n;
        offset = chunk_offset[chunk];
        n = words[offset];
        in_valid <= 1'b1;
        in_key   <= words[offset + 4 + 2 * entry][29:0];
        in_index <= words[offset + 5 + 2 * entry][7:0];
        in_last  <= entry == n - 1;
    endtask

    always @(posedge lane_clk) begin
        if (reset) begin
            in_valid <= 1'b0;
        end else begin
            int n;
            if (in_valid) begin
                n = words[chunk_offset[chunk]];
                if (entry == n - 1) begin
                    chunk = chunk + 1;
                    entry = 0;
                    loaded = 0;
                    gap_left = $urandom_range(chunk_gap);
                end else begin
                    entry = entry + 1;
                end
            end
            in_valid <= 1'b0;
            if (chunk < chunk_total) begin
                if (!loaded && released >= chunk - 1 && gap_left == 0) begin
                    load_chunk(chunk);
                    loaded = 1;
                end
                if (gap_left > 0) begin
                    gap_left = gap_left - 1;
                end else if (loaded && $urandom_range(99) >= gap_percent) begin
                    present_entry();
                end
            end else begin
                feeding_done = 1;
            end
        end
    end

    // Output queue: random ready with long off stretches
    int ready_off;

    always @(posedge clk) begin
        if (reset) begin
            line_ready <= 1'b0;
            ready_off = 0;
        end else begin
            if (ready_off > 0) begin
                ready_off = ready_off - 1;
                line_ready <= 1'b0;
            end else if (ready_off_length > 0 && $urandom_range(999) < 3) begin
                ready_off = $urandom_range(ready_off_length);
                line_ready <= 1'b0;
            end else begin
                line_ready <= $urandom_range(99) < ready_percent;
            end
        end
    end

    // Check every accepted line
    always @(posedge clk) begin
        if (!reset && line_valid && line_ready) begin
            int unsigned address;
            int number;
            address = line_addr;
            if (!expected_data.exists(address)) begin
                $error("line at %h was not expected", address);
                errors++;
            end else if (seen.exists(address)) begin
                $error("line at %h written twice", address);
                errors++;
            end else begin
                number = expected_chunk[address];
                seen[address] = 1;
                lines_seen++;
                chunk_seen[number]++;
                if (line_data !== expected_data[address]) begin
                    $error("line at %h differs\n  got  %h\n  want %h", address, line_data, expected_data[address]);
                    errors++;
                end
                if (line_build_last !== (address == chunk_root[number])) begin
                    $error("line at %h: build_last %b", address, line_build_last);
                    errors++;
                end
                if (line_build_last) begin
                    if (line_count != 9'(chunk_nodes[number])) begin
                        $error("chunk %0d: count %0d, want %0d", number, line_count, chunk_nodes[number]);
                        errors++;
                    end
                    if (chunk_seen[number] != chunk_lines[number]) begin
                        $error("chunk %0d: root after %0d of %0d lines", number, chunk_seen[number], chunk_lines[number]);
                        errors++;
                    end
                end
            end
        end
    end

    // Row discipline: every box is written once and read once
    bit row_live [2][128];

    always @(posedge clk) begin
        if (!reset) begin
            if (u_encoder.g_memory[0].read_enable) begin
                if (!row_live[0][u_encoder.g_memory[0].read_address]) begin
                    $error("memory 0 row %0d read while empty", u_encoder.g_memory[0].read_address);
                    errors++;
                end
                row_live[0][u_encoder.g_memory[0].read_address] = 0;
            end
            if (u_encoder.g_memory[1].read_enable) begin
                if (!row_live[1][u_encoder.g_memory[1].read_address]) begin
                    $error("memory 1 row %0d read while empty", u_encoder.g_memory[1].read_address);
                    errors++;
                end
                row_live[1][u_encoder.g_memory[1].read_address] = 0;
            end
            if (u_encoder.g_memory[0].write_enable) begin
                if (row_live[0][u_encoder.g_memory[0].write_address]) begin
                    $error("memory 0 row %0d written before read", u_encoder.g_memory[0].write_address);
                    errors++;
                end
                row_live[0][u_encoder.g_memory[0].write_address] = 1;
            end
            if (u_encoder.g_memory[1].write_enable) begin
                if (row_live[1][u_encoder.g_memory[1].write_address]) begin
                    $error("memory 1 row %0d written before read", u_encoder.g_memory[1].write_address);
                    errors++;
                end
                row_live[1][u_encoder.g_memory[1].write_address] = 1;
            end
        end
    end

    // Statistics
    int cycles;
    int hold_cycles;
    int job_hold_cycles;
    int prim_hold_cycles;
    int entries_taken;
    int first_entry_cycle;
    int last_entry_cycle;

    always @(posedge clk) begin
        if (!reset) begin
            cycles++;
            if (hold_request) begin
                hold_cycles++;
            end
            if (u_builder.jobs_unsafe) begin
                job_hold_cycles++;
            end
            if (u_builder.prim_hold) begin
                prim_hold_cycles++;
            end
            if (run && in_valid) begin
                entries_taken++;
                if (entries_taken == 1) begin
                    first_entry_cycle = cycles;
                end
                last_entry_cycle = cycles;
            end
        end
    end

    initial begin
        int offset;
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "vectors.hex";
        end
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
        if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
        if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
        if (!$value$plusargs("ready_off=%d", ready_off_length)) ready_off_length = 0;
        if (!$value$plusargs("chunk_gap=%d", chunk_gap)) chunk_gap = 0;
        void'($urandom(seed));
        $display("builder_tb: %s gap %0d%% stall %0d%% ready %0d%% off %0d chunk gap %0d",
                 vector_file, gap_percent, stall_percent, ready_percent, ready_off_length, chunk_gap);
        $readmemh(vector_file, words);

        // Index the chunks and their expected lines
        chunk_total = words[0];
        offset = 1;
        lines_expected = 0;
        for (int number = 0; number < chunk_total; number++) begin
            int n;
            int lines;
            n = words[offset];
            chunk_offset.push_back(offset);
            chunk_nodes[number] = words[offset + 3];
            chunk_seen[number] = 0;
            chunk_root[number] = (words[offset + 1] << 6) + 64 * (chunk_nodes[number] - 1);
            offset = offset + 4 + 2 * n + 3 * n;
            lines = words[offset];
            chunk_lines[number] = lines;
            offset++;
            for (int line = 0; line < lines; line++) begin
                logic [511:0] data;
                for (int k = 0; k < 16; k++) begin
                    data[32 * k +: 32] = words[offset + 1 + k];
                end
                expected_data[words[offset]] = data;
                expected_chunk[words[offset]] = number;
                offset = offset + 17;
            end
            lines_expected += lines;
        end
        $display("builder_tb: %0d chunks, %0d lines expected", chunk_total, lines_expected);

        chunk = 0;
        entry = 0;
        loaded = 0;
        gap_left = 0;
        feeding_done = 0;
        in_valid = 1'b0;
        repeat (4) @(posedge clk);
        reset = 1'b0;

        // Wait for the last line, with a time limit
        for (int wait_cycles = 0; wait_cycles < 400000; wait_cycles++) begin
            @(posedge clk);
            if (feeding_done && lines_seen == lines_expected) begin
                break;
            end
        end
        repeat (50) @(posedge clk);

        if (lines_seen != lines_expected) begin
            $error("%0d of %0d lines seen", lines_seen, lines_expected);
            errors++;
        end
        $display("builder_tb: %0d cycles, %0d entries from cycle %0d to %0d, %0d hold cycles (%0d jobs, %0d primitives)",
                 cycles, entries_taken, first_entry_cycle, last_entry_cycle, hold_cycles, job_hold_cycles, prim_hold_cycles);
        if (errors == 0) begin
            $display("builder_tb: PASS");
        end else begin
            $display("builder_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
