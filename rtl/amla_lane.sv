// Build lane
module amla_lane #(
    parameter int QUEUE_DEPTH = 2
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         quiet,
    input  logic         axi_clear,
    input  logic         axi_pending,
    input  logic         scan_en,

    input  logic         tri_valid,
    output logic         tri_ready,
    input  logic         tri_last,
    input  logic [2:0]   tri_tag,
    input  logic [31:0]  tri_id,
    input  logic [287:0] tri_data,

    output logic [2:0]   descriptor_tag,
    input  logic         descriptor_armed,
    input  logic [7:0]   descriptor_exponent,
    input  logic [95:0]  descriptor_origin,
    input  logic [25:0]  descriptor_node_base,
    input  logic [25:0]  descriptor_prim_base,

    output logic         claim_start,
    input  logic         claim_busy,

    output logic         head_valid,
    output logic [31:0]  head_address,
    output logic [511:0] head_data,
    output logic         head_build_last,
    output logic [8:0]   head_count,
    input  logic         head_take,

    input  logic         port_done,
    input  logic [8:0]   port_done_count,

    output logic         done_valid,
    output logic [2:0]   done_tag,
    output logic [8:0]   done_count,
    output logic         error_valid,
    output logic [2:0]   error_tag,
    output logic [2:0]   error_kind,

    output logic         stale_busy
);

    localparam int BUILDS = 4;

    // Lane run and clock gate. A full output queue holds the encoder through line_ready, and the builder counts
    // that in its own hold, so the queue does not stop the lane.
    logic run;
    logic run_next;
    logic hold_request;
    logic queue_full;
    logic lane_clk;

    assign run_next = !hold_request;

    always_ff @(posedge clk) begin
        if (reset) begin
            run <= 1'b1;
        end else begin
            run <= run_next;
        end
    end

    // The gate opens in the first reset cycle too, before run has been forced on
    amla_clock_gate u_gate (
        .clk         (clk),
        .enable      (run || reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Port register; it holds a beat that cannot start yet
    logic         port_valid;
    logic         port_last;
    logic [2:0]   port_tag;
    logic [31:0]  port_id;
    logic [287:0] port_data;
    logic [7:0]   port_index;
    logic         port_first;
    logic         port_end;
    logic         port_overlength;
    logic         consume;

    logic [7:0]   recent_index;
    logic         recent_end;
    logic [7:0]   arrival_index;

    assign port_first      = port_index == 8'd0;
    assign port_end        = port_last || port_index == 8'd255;
    assign port_overlength = !port_last && port_index == 8'd255;

    // Number the next beat from the latest one seen
    always_comb begin
        if (port_valid) begin
            arrival_index = port_end ? 8'd0 : port_index + 8'd1;
        end else begin
            arrival_index = recent_end ? 8'd0 : recent_index + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            port_valid   <= 1'b0;
            recent_index <= 8'd0;
            recent_end   <= 1'b1;
        end else begin
            if (tri_ready) begin
                port_valid <= tri_valid;
            end else if (consume) begin
                port_valid <= 1'b0;
            end
            if (port_valid) begin
                recent_index <= port_index;
                recent_end   <= port_end;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tri_ready) begin
            port_last  <= tri_last;
            port_tag   <= tri_tag;
            port_id    <= tri_id;
            port_data  <= tri_data;
            port_index <= arrival_index;
        end
    end

    // Record buffers and builds in flight
    logic       next_buffer;
    logic [1:0] buffers_used;
    logic [2:0] builds_used;
    logic       buffer_release;
    logic       room;

    assign room = buffers_used != 2'd2 && builds_used != 3'(BUILDS);

    // Decide on a chunk in the cycle after its first triangle is taken, so that claims follow the order of
    // acceptance; a chunk that is built may then wait in the port register for a record buffer
    logic port_decided;
    logic decide;
    logic drop_first;
    logic drop;
    logic dropping;
    logic allocate;

    assign descriptor_tag = port_tag;
    assign decide         = port_valid && port_first && !port_decided;
    assign drop_first     = !descriptor_armed || claim_busy;
    assign drop           = port_first ? decide && drop_first : dropping;
    assign consume        = port_valid && (drop || (run && (!port_first || room)));
    assign allocate       = consume && port_first && !drop;
    assign claim_start    = decide && descriptor_armed;

    always_ff @(posedge clk) begin
        if (reset) begin
            port_decided <= 1'b0;
        end else begin
            port_decided <= !tri_ready && !consume && (port_decided || decide);
        end
    end

    // Copy of the descriptor taken at the decision
    logic [7:0]  copy_exponent;
    logic [95:0] copy_origin;
    logic [25:0] copy_node_base;
    logic [25:0] copy_prim_base;
    logic [7:0]  chunk_exponent;
    logic [95:0] chunk_origin;
    logic [25:0] chunk_node_base;
    logic [25:0] chunk_prim_base;

    always_ff @(posedge clk) begin
        if (decide) begin
            copy_exponent  <= descriptor_exponent;
            copy_origin    <= descriptor_origin;
            copy_node_base <= descriptor_node_base;
            copy_prim_base <= descriptor_prim_base;
        end
    end

    assign chunk_exponent  = port_decided ? copy_exponent : descriptor_exponent;
    assign chunk_origin    = port_decided ? copy_origin : descriptor_origin;
    assign chunk_node_base = port_decided ? copy_node_base : descriptor_node_base;
    assign chunk_prim_base = port_decided ? copy_prim_base : descriptor_prim_base;

    // Chunk state
    logic [2:0] chunk_tag;
    logic       chunk_stale;

    always_ff @(posedge clk) begin
        if (reset) begin
            dropping    <= 1'b0;
            chunk_stale <= 1'b0;
        end else begin
            if (decide) begin
                dropping    <= drop_first;
                chunk_stale <= axi_clear;
            end else begin
                chunk_stale <= chunk_stale || axi_clear;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (decide) begin
            chunk_tag <= port_tag;
        end
    end

    // Count buffers and builds, and copy the bases for the builder
    logic [1:0][25:0] context_node_base;
    logic [1:0][25:0] context_prim_base;

    always_ff @(posedge clk) begin
        if (reset) begin
            next_buffer  <= 1'b0;
            buffers_used <= 2'd0;
            builds_used  <= 3'd0;
        end else begin
            if (allocate) begin
                next_buffer <= !next_buffer;
            end
            buffers_used <= buffers_used + {1'b0, allocate} - {1'b0, buffer_release};
            builds_used  <= builds_used + {2'b0, allocate} - {2'b0, port_done};
        end
    end

    always_ff @(posedge clk) begin
        if (allocate) begin
            context_node_base[next_buffer] <= chunk_node_base;
            context_prim_base[next_buffer] <= chunk_prim_base;
        end
    end

    // Ready for the next beat only if the beat then held leaves at the next edge, and only if a first triangle
    // then taken finds a record buffer at its decision. tri_valid and tri_last reach tri_ready through a few gates
    // because their registered copies would tell one cycle late that the next triangle starts a chunk.
    // Count a first triangle's buffer only once it is decided to be built, or a run of dropped one-triangle chunks
    // is refused every third beat.
    logic       arriving;
    logic       held_first;
    logic       following_first;
    logic [1:0] buffers_next;
    logic [2:0] builds_next;
    logic       room_next;
    logic       room_two_next;

    assign arriving        = tri_ready && tri_valid;
    assign held_first      = arriving ? arrival_index == 8'd0 : port_valid && !consume && port_first;
    assign following_first = arriving ? tri_last || arrival_index == 8'd255 : (port_valid ? port_end : recent_end);
    assign buffers_next    = buffers_used + {1'b0, allocate} - {1'b0, buffer_release};
    assign builds_next     = builds_used + {2'b0, allocate} - {2'b0, port_done};
    assign room_next       = buffers_next != 2'd2 && builds_next != 3'(BUILDS);
    assign room_two_next   = buffers_next == 2'd0 && builds_next < 3'(BUILDS - 1);

    always_ff @(posedge clk) begin
        if (reset || quiet || axi_pending) begin
            tri_ready <= 1'b0;
        end else begin
            tri_ready <= run_next && (!held_first || room_next)
                && (!following_first || (held_first ? room_two_next : room_next));
        end
    end

    // Quantizer
    logic         id_write;
    logic         id_buffer;
    logic [7:0]   id_index;
    logic [31:0]  id_data;
    logic         box_write;
    logic         box_buffer;
    logic [7:0]   box_index;
    logic [59:0]  box_data;
    logic         key_valid;
    logic [29:0]  key;
    logic [7:0]   key_index;
    logic         key_last;

    amla_quantizer u_quantizer (
        .clk                (lane_clk),
        .reset              (reset),
        .in_valid           (consume && !drop),
        .in_first           (port_first),
        .in_last            (port_end),
        .in_buffer          (next_buffer ^ !port_first),
        .in_index           (port_index),
        .in_id              (port_id),
        .in_data            (port_data),
        .in_load_descriptor (port_valid && port_first),
        .in_exponent        (chunk_exponent),
        .in_origin          (chunk_origin),
        .id_write           (id_write),
        .id_buffer          (id_buffer),
        .id_index           (id_index),
        .id_data            (id_data),
        .box_write          (box_write),
        .box_buffer         (box_buffer),
        .box_index          (box_index),
        .box_data           (box_data),
        .key_valid          (key_valid),
        .key                (key),
        .key_index          (key_index),
        .key_last           (key_last)
    );

    // Record store
    logic        rs_read;
    logic        rs_buffer;
    logic [7:0]  rs_index;
    logic [59:0] rs_box;
    logic [31:0] rs_id;

    amla_record_store u_record_store (
        .clk         (lane_clk),
        .id_write    (id_write),
        .id_buffer   (id_buffer),
        .id_index    (id_index),
        .id_data     (id_data),
        .box_write   (box_write),
        .box_buffer  (box_buffer),
        .box_index   (box_index),
        .box_data    (box_data),
        .read        (rs_read),
        .read_buffer (rs_buffer),
        .read_index  (rs_index),
        .read_box    (rs_box),
        .read_id     (rs_id)
    );

    // Sorter
    logic        sorted_valid;
    logic [29:0] sorted_key;
    logic [7:0]  sorted_index;
    logic        sorted_last;

    amla_sorter u_sorter (
        .clk       (lane_clk),
        .reset     (reset),
        .in_valid  (key_valid),
        .in_key    (key),
        .in_index  (key_index),
        .in_last   (key_last),
        .out_valid (sorted_valid),
        .out_key   (sorted_key),
        .out_index (sorted_index),
        .out_last  (sorted_last)
    );

    // Builder and encoder
    logic          record_valid;
    logic [25:0]   record_address;
    logic [7:0]    record_first;
    logic [7:0]    record_extra;
    logic          record_take;
    logic          job_valid;
    logic          job_parent;
    logic [3:0]    job_count;
    logic [63:0]   job_rows;
    logic [63:0]   job_refs;
    logic [7:0]    job_leaves;
    logic [59:0]   job_box;
    logic [5:0]    job_exponents;
    logic [7:0]    job_index;
    logic [1:0]    job_chunk;
    logic          job_take;
    logic [1:0]    job_leaving;
    logic          tree_box_write;
    logic          tree_box_memory;
    logic [6:0]    tree_box_row;
    logic [59:0]   tree_box_data;
    logic [1:0]    row_release;
    logic [13:0]   row_release_row;
    logic [103:0]  node_bases;
    logic          build_done;
    logic [1:0]    build_chunk;
    logic          prim_valid;
    logic [25:0]   prim_address;
    logic [511:0]  prim_data;
    logic          prim_take;
    logic          line_valid;
    logic          line_ready;
    logic [31:0]   line_addr;
    logic [511:0]  line_data;
    logic          line_build_last;
    logic [8:0]    line_count;

    amla_builder u_builder (
        .clk             (clk),
        .lane_clk        (lane_clk),
        .run             (run),
        .reset           (reset),
        .in_valid        (sorted_valid),
        .in_key          (sorted_key),
        .in_index        (sorted_index),
        .in_last         (sorted_last),
        .rs_read         (rs_read),
        .rs_buffer       (rs_buffer),
        .rs_index        (rs_index),
        .rs_box          (rs_box),
        .rs_id           (rs_id),
        .ctx_node_base   (context_node_base),
        .ctx_prim_base   (context_prim_base),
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
        .box_write       (tree_box_write),
        .box_memory      (tree_box_memory),
        .box_row         (tree_box_row),
        .box_data        (tree_box_data),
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
        .box_write       (tree_box_write),
        .box_memory      (tree_box_memory),
        .box_row         (tree_box_row),
        .box_data        (tree_box_data),
        .row_release     (row_release),
        .row_release_row (row_release_row),
        .node_bases      (node_bases),
        .build_done      (build_done),
        .build_chunk     (build_chunk),
        .record_valid    (record_valid),
        .record_address  (record_address),
        .record_first    (record_first),
        .record_extra    (record_extra),
        .record_take     (record_take),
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

    // Output queue
    localparam int POINTER = $clog2(QUEUE_DEPTH);

    logic [31:0]        queue_address [QUEUE_DEPTH];
    logic [511:0]       queue_data [QUEUE_DEPTH];
    logic               queue_build_last [QUEUE_DEPTH];
    logic [8:0]         queue_count [QUEUE_DEPTH];
    logic [POINTER-1:0] write_pointer;
    logic [POINTER-1:0] read_pointer;
    logic [POINTER:0]   queue_used;
    logic               push;

    assign queue_full = queue_used == (POINTER + 1)'(QUEUE_DEPTH);
    assign line_ready = !queue_full;
    assign push       = line_valid && line_ready;

    function automatic logic [POINTER-1:0] following(logic [POINTER-1:0] pointer);
        return pointer == (POINTER)'(QUEUE_DEPTH - 1) ? '0 : pointer + 1'b1;
    endfunction

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            queue_used    <= '0;
        end else begin
            if (push) begin
                write_pointer <= following(write_pointer);
            end
            if (head_take) begin
                read_pointer <= following(read_pointer);
            end
            queue_used <= queue_used + (POINTER + 1)'(push) - (POINTER + 1)'(head_take);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue_address[write_pointer]    <= line_addr;
            queue_data[write_pointer]       <= line_data;
            queue_build_last[write_pointer] <= line_build_last;
            queue_count[write_pointer]      <= line_count;
        end
    end

    assign head_valid = queue_used != '0;

    // Select the head by entry; pointer values past the end never occur and read the last entry
    always_comb begin
        head_address    = queue_address[QUEUE_DEPTH-1];
        head_data       = queue_data[QUEUE_DEPTH-1];
        head_build_last = queue_build_last[QUEUE_DEPTH-1];
        head_count      = queue_count[QUEUE_DEPTH-1];
        for (int entry = 0; entry < QUEUE_DEPTH - 1; entry++) begin
            if (read_pointer == POINTER'(entry)) begin
                head_address    = queue_address[entry];
                head_data       = queue_data[entry];
                head_build_last = queue_build_last[entry];
                head_count      = queue_count[entry];
            end
        end
    end

    // Tags of the builds in flight, marked stale by a register-block reset
    logic [2:0]        build_tag [BUILDS];
    logic [BUILDS-1:0] build_valid;
    logic [BUILDS-1:0] build_stale;
    logic [1:0]        build_write;
    logic [1:0]        build_read;

    always_ff @(posedge clk) begin
        if (reset) begin
            build_valid <= '0;
            build_stale <= '0;
            build_write <= 2'd0;
            build_read  <= 2'd0;
        end else begin
            for (int entry = 0; entry < BUILDS; entry++) begin
                if (allocate && build_write == 2'(entry)) begin
                    build_valid[entry] <= 1'b1;
                    build_stale[entry] <= axi_clear || (chunk_stale && !decide);
                end else begin
                    if (port_done && build_read == 2'(entry)) begin
                        build_valid[entry] <= 1'b0;
                    end
                    if (axi_clear) begin
                        build_stale[entry] <= 1'b1;
                    end
                end
            end
            if (allocate) begin
                build_write <= build_write + 2'd1;
            end
            if (port_done) begin
                build_read <= build_read + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (allocate) begin
            build_tag[build_write] <= port_tag;
        end
    end

    assign stale_busy = (build_valid & build_stale) != '0;

    // Done events
    assign done_valid = port_done && !build_stale[build_read] && !axi_clear;
    assign done_tag   = build_tag[build_read];
    assign done_count = port_done_count;

    // Error events, registered
    always_ff @(posedge clk) begin
        if (reset) begin
            error_valid <= 1'b0;
        end else begin
            error_valid <= !axi_clear && ((decide && drop_first) || (consume && port_overlength && !chunk_stale));
        end
    end

    always_ff @(posedge clk) begin
        error_tag  <= port_first ? port_tag : chunk_tag;
        error_kind <= port_first ? (descriptor_armed ? 3'b010 : 3'b001) : 3'b100;
    end

endmodule
