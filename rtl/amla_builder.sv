// Tree builder
module amla_builder #(
    parameter int JOB_DEPTH = 8
) (
    input  logic         clk,
    input  logic         lane_clk,
    input  logic         run,
    input  logic         reset,

    input  logic         in_valid,
    input  logic [29:0]  in_key,
    input  logic [7:0]   in_index,
    input  logic         in_last,

    output logic         rs_read,
    output logic         rs_buffer,
    output logic [7:0]   rs_index,
    input  logic [59:0]  rs_box,
    input  logic [31:0]  rs_id,

    input  logic [1:0][25:0] ctx_node_base,
    input  logic [1:0][25:0] ctx_prim_base,
    output logic         buffer_release,
    output logic         hold_request,

    output logic         record_valid,
    output logic [25:0]  record_address,
    output logic [7:0]   record_first,
    output logic [7:0]   record_extra,
    input  logic         record_take,

    output logic         job_valid,
    output logic         job_parent,
    output logic [3:0]   job_count,
    output logic [63:0]  job_rows,
    output logic [63:0]  job_refs,
    output logic [7:0]   job_leaves,
    output logic [59:0]  job_box,
    output logic [5:0]   job_exponents,
    output logic [7:0]   job_index,
    output logic [1:0]   job_chunk,
    input  logic         job_take,
    input  logic [1:0]   job_leaving,

    output logic         box_write,
    output logic         box_memory,
    output logic [6:0]   box_row,
    output logic [59:0]  box_data,

    input  logic [1:0]   row_release,
    input  logic [13:0]  row_release_row,

    output logic [103:0] node_bases,
    input  logic         build_done,
    input  logic [1:0]   build_chunk,

    output logic         prim_valid,
    output logic [25:0]  prim_address,
    output logic [511:0] prim_data,
    input  logic         prim_take
);

    localparam logic [3:0] EQUAL = 4'd15;
    localparam logic [3:0] END   = 4'd10;

    // Step enable: freeze inside a chunk when no entry arrives
    logic f1_valid;
    logic f1_last;
    logic advance;
    logic step;

    assign advance = in_valid | ~(f1_valid & ~f1_last);
    assign step    = run & advance;

    // First front stage: sorted entry, record read
    logic [29:0] f1_key;
    logic [7:0]  f1_index;
    logic [1:0]  f1_chunk;
    logic [7:0]  f1_position;
    logic        expect_first;
    logic [1:0]  chunk_next;
    logic        chunk_start;

    assign chunk_start = in_valid & expect_first;

    always_ff @(posedge lane_clk) begin
        if (reset) begin
            f1_valid        <= 1'b0;
            f1_last         <= 1'b0;
            expect_first    <= 1'b1;
            chunk_next      <= 2'd0;
        end else begin
            if (advance) begin
                f1_valid <= in_valid;
                if (in_valid) begin
                    f1_last      <= in_last;
                    expect_first <= in_last;
                    if (expect_first) begin
                        chunk_next <= chunk_next + 2'd1;
                    end
                end
            end
        end
    end

    always_ff @(posedge lane_clk) begin
        if (advance && in_valid) begin
            f1_key      <= in_key;
            f1_index    <= in_index;
            f1_chunk    <= expect_first ? chunk_next : f1_chunk;
            f1_position <= expect_first ? 8'd0 : f1_position + 8'd1;
        end
    end

    assign rs_read        = f1_valid & advance;
    assign rs_buffer      = f1_chunk[0];
    assign rs_index       = f1_index;

    // Find the highest differing key digit
    logic [3:0] boundary;

    always_comb begin
        boundary = EQUAL;
        for (int digit = 0; digit < 10; digit++) begin
            if (f1_key[3 * digit +: 3] != in_key[3 * digit +: 3]) begin
                boundary = 4'(digit);
            end
        end
        if (f1_last) begin
            boundary = END;
        end
    end

    // Chunk contexts, one per chunk in flight
    logic [25:0] ring_node_base [4];
    logic [25:0] ring_prim_base [4];
    logic [3:0]  busy;
    logic [7:0]  counters [4];
    logic [19:0] increments;

    always_ff @(posedge lane_clk) begin
        if (advance && chunk_start) begin
            ring_node_base[chunk_next] <= ctx_node_base[chunk_next[0]];
            ring_prim_base[chunk_next] <= ctx_prim_base[chunk_next[0]];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 4'd0;
        end else begin
            for (int slot = 0; slot < 4; slot++) begin
                if (step && chunk_start && chunk_next == 2'(slot)) begin
                    busy[slot] <= 1'b1;
                end else if (build_done && build_chunk == 2'(slot)) begin
                    busy[slot] <= 1'b0;
                end
            end
        end
    end

    // Count each chunk's nodes
    always_ff @(posedge lane_clk) begin
        if (reset) begin
            for (int slot = 0; slot < 4; slot++) begin
                counters[slot] <= 8'd0;
            end
        end else if (advance) begin
            for (int slot = 0; slot < 4; slot++) begin
                if (chunk_start && chunk_next == 2'(slot)) begin
                    counters[slot] <= 8'd0;
                end else begin
                    counters[slot] <= counters[slot] + {3'd0, increments[5 * slot +: 5]};
                end
            end
        end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_bases
        assign node_bases[26 * slot +: 26] = ring_node_base[slot];
    end

    // Release a record buffer once its chunk is read and the context slot of
    // the chunk that will reuse the buffer is free. Holding the lane instead
    // would also stop the flush that frees the slot.
    logic [1:0] release_waiting;
    logic [1:0] release_slot [2];
    logic       release_next;

    assign buffer_release = run & release_waiting[release_next] & ~busy[release_slot[release_next]];

    always_ff @(posedge clk) begin
        if (reset) begin
            release_waiting <= 2'd0;
            release_next    <= 1'b0;
        end else begin
            if (buffer_release) begin
                release_waiting[release_next] <= 1'b0;
                release_next                  <= ~release_next;
            end
            if (step && f1_valid && f1_last) begin
                release_waiting[f1_chunk[0]] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step && f1_valid && f1_last) begin
            release_slot[f1_chunk[0]] <= f1_chunk ^ 2'd2;
        end
    end

    // Second to fourth front stages: record data, then delay to the leaf stage
    logic        f2_valid;
    logic        f2_last;
    logic [1:0]  f2_chunk;
    logic [7:0]  f2_position;
    logic [3:0]  f2_boundary;
    logic        f3_valid;
    logic        f3_last;
    logic [1:0]  f3_chunk;
    logic [7:0]  f3_position;
    logic [3:0]  f3_boundary;
    logic [59:0] f3_box;
    logic [31:0] f3_id;
    logic        f4_valid;
    logic [1:0]  f4_chunk;
    logic [7:0]  f4_position;
    logic [3:0]  f4_boundary;
    logic [59:0] f4_box;

    always_ff @(posedge lane_clk) begin
        if (reset) begin
            f2_valid <= 1'b0;
            f3_valid <= 1'b0;
            f4_valid <= 1'b0;
        end else if (advance) begin
            f2_valid <= f1_valid;
            f3_valid <= f2_valid;
            f4_valid <= f3_valid;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (advance) begin
            f2_last     <= f1_last;
            f2_chunk    <= f1_chunk;
            f2_position <= f1_position;
            f2_boundary <= boundary;
            f3_last     <= f2_last;
            f3_chunk    <= f2_chunk;
            f3_position <= f2_position;
            f3_boundary <= f2_boundary;
            f3_box      <= rs_box;
            f3_id       <= rs_id;
            f4_chunk    <= f3_chunk;
            f4_position <= f3_position;
            f4_boundary <= f3_boundary;
            f4_box      <= f3_box;
        end
    end

    // Run the lookahead three steps ahead of the levels
    logic [49:0] ranks;
    logic [4:0]  next_jobs;
    logic [4:0]  later_jobs;

    amla_builder_lookahead u_lookahead (
        .clk            (lane_clk),
        .reset          (reset),
        .advance        (advance),
        .entry_valid    (f1_valid),
        .entry_boundary (boundary),
        .entry_chunk    (f1_chunk),
        .ranks          (ranks),
        .increments     (increments),
        .next_jobs      (next_jobs),
        .later_jobs     (later_jobs)
    );

    // Primitive lines
    logic prim_hold;
    logic [103:0] prim_bases;

    for (genvar slot = 0; slot < 4; slot++) begin : g_prim_bases
        assign prim_bases[26 * slot +: 26] = ring_prim_base[slot];
    end

    amla_primitive_packer u_packer (
        .clk          (clk),
        .reset        (reset),
        .id_valid     (step & f3_valid),
        .id           (f3_id),
        .id_last      (f3_last),
        .id_chunk     (f3_chunk),
        .prim_bases   (prim_bases),
        .line_valid   (prim_valid),
        .line_address (prim_address),
        .line_data    (prim_data),
        .line_take    (prim_take),
        .hold         (prim_hold)
    );

    // Rows for leaf boxes, alternating between the memories
    logic [1:0]  row_ready;
    logic [13:0] ready_row;
    logic [1:0]  row_take;
    logic        leaf_memory;
    logic        rows_short;

    amla_row_allocator u_rows (
        .clk           (clk),
        .reset         (reset),
        .take          (row_take),
        .ready         (row_ready),
        .ready_row     (ready_row),
        .release_valid (row_release),
        .release_row   (row_release_row),
        .short         (rows_short)
    );

    // Leaf stage
    logic        leaf_multiple;
    logic [7:0]  leaf_first;
    logic [7:0]  leaf_extra;
    logic [59:0] leaf_box;
    logic [59:0] leaf_merged;
    logic [7:0]  merged_first;
    logic [7:0]  merged_extra;
    logic        leaf_closes;
    logic        leaf_record;
    logic [7:0]  leaf_record_index;
    logic [6:0]  leaf_row;

    for (genvar axis = 0; axis < 3; axis++) begin : g_leaf_merge
        logic [9:0] own_low;
        logic [9:0] own_high;
        logic [9:0] new_low;
        logic [9:0] new_high;

        assign own_low  = leaf_box[20 * axis +: 10];
        assign own_high = leaf_box[20 * axis + 10 +: 10];
        assign new_low  = f4_box[20 * axis +: 10];
        assign new_high = f4_box[20 * axis + 10 +: 10];

        assign leaf_merged[20 * axis +: 10]      = (leaf_multiple && own_low < new_low) ? own_low : new_low;
        assign leaf_merged[20 * axis + 10 +: 10] = (leaf_multiple && own_high > new_high) ? own_high : new_high;
    end

    assign merged_first      = leaf_multiple ? leaf_first : f4_position;
    assign merged_extra      = leaf_multiple ? leaf_extra + 8'd1 : 8'd0;
    assign leaf_closes       = f4_valid & (f4_boundary != EQUAL);
    assign leaf_record       = leaf_closes & (merged_extra != 8'd0);
    assign leaf_record_index = counters[f4_chunk];
    assign leaf_row          = ready_row[7 * leaf_memory +: 7];
    assign row_take          = {step & leaf_closes & leaf_memory, step & leaf_closes & ~leaf_memory};

    // Set below level 0: the closed leaf as a one-slot item
    logic        leaf_item_closed;
    logic [7:0]  leaf_item_row;
    logic [7:0]  leaf_item_ref;
    logic        leaf_item_leaf;
    logic [59:0] leaf_item_box;
    logic [1:0]  leaf_item_chunk;
    logic [3:0]  leaf_item_boundary;

    always_ff @(posedge lane_clk) begin
        if (reset) begin
            leaf_multiple    <= 1'b0;
            leaf_memory      <= 1'b0;
            leaf_item_closed <= 1'b0;
        end else if (advance) begin
            leaf_item_closed <= leaf_closes;
            if (f4_valid) begin
                leaf_multiple <= ~leaf_closes;
            end
            if (leaf_closes) begin
                leaf_memory <= ~leaf_memory;
            end
        end
    end

    always_ff @(posedge lane_clk) begin
        if (advance && f4_valid) begin
            leaf_box   <= leaf_merged;
            leaf_first <= merged_first;
            leaf_extra <= merged_extra;
        end
        if (advance && leaf_closes) begin
            leaf_item_row      <= {leaf_memory, leaf_row};
            leaf_item_ref      <= leaf_record ? leaf_record_index : merged_first;
            leaf_item_leaf     <= ~leaf_record;
            leaf_item_box      <= leaf_merged;
            leaf_item_chunk    <= f4_chunk;
            leaf_item_boundary <= f4_boundary;
        end
    end

    // Write the leaf box one cycle after its step
    always_ff @(posedge clk) begin
        if (reset) begin
            box_write <= 1'b0;
        end else begin
            box_write <= step & leaf_closes;
        end
    end

    always_ff @(posedge clk) begin
        if (step && leaf_closes) begin
            box_memory <= leaf_memory;
            box_row    <= leaf_row;
            box_data   <= leaf_merged;
        end
    end

    // Level stages
    logic        set_closed   [-1:9];
    logic [3:0]  set_count    [-1:9];
    logic [63:0] set_rows     [-1:9];
    logic [63:0] set_refs     [-1:9];
    logic [7:0]  set_leaves   [-1:9];
    logic [59:0] set_box      [-1:9];
    logic [1:0]  set_chunk    [-1:9];
    logic [3:0]  set_boundary [-1:9];
    logic [9:0]  spill;
    logic [9:0]  item_node;
    logic [7:0]  spill_index [10];
    logic [7:0]  item_index [10];
    logic [31:0] counter_values;

    assign set_closed[-1]   = leaf_item_closed;
    assign set_count[-1]    = 4'd1;
    assign set_rows[-1]     = {56'd0, leaf_item_row};
    assign set_refs[-1]     = {56'd0, leaf_item_ref};
    assign set_leaves[-1]   = {7'd0, leaf_item_leaf};
    assign set_box[-1]      = leaf_item_box;
    assign set_chunk[-1]    = leaf_item_chunk;
    assign set_boundary[-1] = leaf_item_boundary;

    for (genvar slot = 0; slot < 4; slot++) begin : g_counter_values
        assign counter_values[8 * slot +: 8] = counters[slot];
    end

    for (genvar level = 0; level < 10; level++) begin : g_level
        amla_builder_level #(
            .LEVEL (level)
        ) u_level (
            .clk           (lane_clk),
            .reset         (reset),
            .advance       (advance),
            .item_valid    (set_closed[level - 1]),
            .item_count    (set_count[level - 1]),
            .item_rows     (set_rows[level - 1]),
            .item_refs     (set_refs[level - 1]),
            .item_leaves   (set_leaves[level - 1]),
            .item_box      (set_box[level - 1]),
            .item_chunk    (set_chunk[level - 1]),
            .item_boundary (set_boundary[level - 1]),
            .counters      (counter_values),
            .rank          (ranks[5 * level +: 5]),
            .closed        (set_closed[level]),
            .count         (set_count[level]),
            .rows          (set_rows[level]),
            .refs          (set_refs[level]),
            .leaves        (set_leaves[level]),
            .box           (set_box[level]),
            .chunk         (set_chunk[level]),
            .boundary      (set_boundary[level]),
            .spill         (spill[level]),
            .item_node     (item_node[level]),
            .spill_index   (spill_index[level]),
            .item_index    (item_index[level])
        );
    end

    // Jobs of the step: each set is the source of at most one node
    localparam int JOB_WIDTH = 217;

    logic [9:0]  set_job;
    logic [7:0]  set_index [10];
    logic [7:0]  root_index;

    assign root_index = counters[set_chunk[9]];

    for (genvar set = 0; set < 10; set++) begin : g_set_job
        if (set < 9) begin : g_inner
            assign set_job[set]   = spill[set] | item_node[set + 1];
            assign set_index[set] = spill[set] ? spill_index[set] : item_index[set + 1];
        end else begin : g_top
            assign set_job[set]   = spill[set] | set_closed[9];
            assign set_index[set] = spill[set] ? spill_index[set] : root_index;
        end
    end

    // Capture ports: the lowest and the highest waiting set, and leaf records
    // A step's two nodes may come from sets of either parity, because the
    // steps of two chunks overlap after a chunk's end. Port 0 takes the lowest
    // waiting set of sets 0 to 8 and port 1 the highest of sets 1 to 9, so two
    // nodes from any two sets go in one edge.
    logic [9:0] captured;
    logic       captured_leaf;
    logic [9:0] remaining;
    logic       remaining_leaf;
    logic [9:0] pick_low;
    logic [9:0] pick_high;
    logic       wants_low;
    logic       wants_high;
    logic [3:0] free_count;
    logic [2:0] record_free;
    logic       record_write;
    logic [1:0] write_valid;
    logic [9:0] write_pick [2];
    logic [JOB_WIDTH-1:0] write_data [2];

    assign remaining      = set_job & ~captured;
    assign remaining_leaf = leaf_record & ~captured_leaf;

    // Pick the lowest of sets 0 to 8 and the highest of sets 1 to 9
    always_comb begin
        pick_low  = 10'd0;
        pick_high = 10'd0;
        for (int set = 8; set >= 0; set--) begin
            if (remaining[set]) begin
                pick_low = 10'd1 << set;
            end
        end
        for (int set = 1; set < 10; set++) begin
            if (remaining[set]) begin
                pick_high = 10'd1 << set;
            end
        end
    end

    assign wants_low  = remaining[8:0] != 9'd0;
    assign wants_high = (remaining[9:1] & ~pick_low[9:1]) != 9'd0;

    assign record_write   = remaining_leaf & (record_free != 3'd0);
    assign write_valid[0] = wants_low & (free_count != 4'd0);
    assign write_valid[1] = wants_high & (free_count > {3'd0, write_valid[0]});
    assign write_pick[0]  = pick_low;
    assign write_pick[1]  = pick_high;

    always_ff @(posedge clk) begin
        if (reset) begin
            captured      <= 10'd0;
            captured_leaf <= 1'b0;
        end else if (step) begin
            captured      <= 10'd0;
            captured_leaf <= 1'b0;
        end else begin
            captured      <= captured | (write_valid[0] ? pick_low : 10'd0) | (write_valid[1] ? pick_high : 10'd0);
            captured_leaf <= captured_leaf | record_write;
        end
    end

    // Leaf records go straight to the line stream, in order of capture
    logic [41:0] records [4];
    logic [1:0]  record_write_pointer;
    logic [1:0]  record_read_pointer;
    logic [2:0]  record_used;

    always_ff @(posedge clk) begin
        if (record_write) begin
            records[record_write_pointer] <= {ring_node_base[f4_chunk] + {18'd0, leaf_record_index}, merged_extra, merged_first};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            record_write_pointer <= 2'd0;
            record_read_pointer  <= 2'd0;
            record_used          <= 3'd0;
        end else begin
            record_write_pointer <= record_write_pointer + 2'(record_write);
            record_read_pointer  <= record_read_pointer + 2'(record_take);
            record_used          <= record_used + 3'(record_write) - 3'(record_take);
        end
    end

    assign record_valid = record_used != 3'd0;
    assign {record_address, record_extra, record_first} = records[record_read_pointer];
    assign record_free  = 3'd4 - record_used;

    // Node entries from the picked sets
    for (genvar port = 0; port < 2; port++) begin : g_capture
        logic [9:0]  pick;
        logic        parent;
        logic [3:0]  count;
        logic [63:0] rows;
        logic [63:0] refs;
        logic [7:0]  leaves;
        logic [59:0] box;
        logic [7:0]  index;
        logic [1:0]  chunk;
        logic [5:0]  exponents;

        assign pick = write_pick[port];

        always_comb begin
            count  = 4'd0;
            rows   = 64'd0;
            refs   = 64'd0;
            leaves = 8'd0;
            box    = 60'd0;
            index  = 8'd0;
            chunk  = 2'd0;
            for (int set = 0; set < 10; set++) begin
                if (pick[set]) begin
                    count  = count | set_count[set];
                    rows   = rows | set_rows[set];
                    refs   = refs | set_refs[set];
                    leaves = leaves | set_leaves[set];
                    box    = box | set_box[set];
                    index  = index | set_index[set];
                    chunk  = chunk | set_chunk[set];
                end
            end
        end

        // Only the root, from set 9 after level 9 closed, has no parent
        assign parent = ~(pick[9] && !spill[9]);

        // Choose the scale exponent of each axis
        for (genvar axis = 0; axis < 3; axis++) begin : g_exponent
            logic [9:0] extent;
            assign extent = box[20 * axis + 10 +: 10] - box[20 * axis +: 10];
            assign exponents[2 * axis +: 2] = (extent < 10'd256) ? 2'd0 : (extent < 10'd512) ? 2'd1 : 2'd2;
        end

        assign write_data[port] = {parent, count, rows, refs, leaves, box, exponents, index, chunk};
    end

    // A step may only run once all its writes are captured
    always_ff @(posedge clk) begin
        if (!reset && step) begin
            assert ((remaining & ~(write_valid[0] ? pick_low : 10'd0) & ~(write_valid[1] ? pick_high : 10'd0)) == 10'd0
                    && (remaining_leaf & ~record_write) == 1'b0)
                else $error("builder step ran with writes not captured");
            assert (!leaf_closes || row_ready[leaf_memory])
                else $error("builder leaf closed without a free row");
        end
    end

    // Job queue in step order
    logic [JOB_WIDTH-1:0] job_data;

    amla_job_queue #(
        .WIDTH (JOB_WIDTH),
        .DEPTH (JOB_DEPTH)
    ) u_jobs (
        .clk         (clk),
        .reset       (reset),
        .write_valid (write_valid),
        .write_data  (write_data),
        .read_valid  (job_valid),
        .read_data   (job_data),
        .read_take   (job_take),
        .free_count  (free_count)
    );

    assign {job_parent, job_count, job_rows, job_refs, job_leaves, job_box,
            job_exponents, job_index, job_chunk} = job_data;

    // Hold conditions
    logic [3:0] step_jobs;
    logic       third_step;
    logic [4:0] jobs_ahead;
    logic [1:0] records_ahead;
    logic [4:0] jobs_room;
    logic [3:0] records_room;
    logic       jobs_unsafe;

    always_comb begin
        step_jobs = 4'd0;
        for (int set = 0; set < 10; set++) begin
            step_jobs = step_jobs + {3'd0, remaining[set]};
        end
    end

    // Count the jobs of the steps that can still run before a hold raised
    // now takes effect: the third step only if the lane runs and no hold is
    // pending. Jobs that the encoder is sure to take free their entries.
    assign third_step    = run & ~hold_request;
    assign jobs_ahead    = {1'b0, step_jobs} + {1'b0, next_jobs[3:0]} + (third_step ? {1'b0, later_jobs[3:0]} : 5'd0);
    assign records_ahead = 2'(remaining_leaf) + 2'(next_jobs[4]) + 2'(third_step & later_jobs[4]);
    assign jobs_room     = {1'b0, free_count} + {3'd0, job_leaving};
    assign records_room  = {1'b0, record_free} + {3'd0, record_take};

    // Each step must be captured at its own edge, two jobs at most
    assign jobs_unsafe = (step_jobs > 4'd2) | (next_jobs[3:0] > 4'd2) | (later_jobs[3:0] > 4'd2)
                       | (jobs_ahead > jobs_room) | ({2'd0, records_ahead} > records_room);

    always_ff @(posedge clk) begin
        if (reset) begin
            hold_request <= 1'b0;
        end else begin
            hold_request <= jobs_unsafe | prim_hold | rows_short;
        end
    end

endmodule
