// Node encoder
module amla_encoder (
    input  logic         clk,
    input  logic         reset,

    input  logic         job_valid,
    input  logic         job_parent,
    input  logic [3:0]   job_count,
    input  logic [63:0]  job_rows,
    input  logic [63:0]  job_refs,
    input  logic [7:0]   job_leaves,
    input  logic [59:0]  job_box,
    input  logic [5:0]   job_exponents,
    input  logic [7:0]   job_index,
    input  logic [1:0]   job_chunk,
    output logic         job_take,
    output logic [1:0]   job_leaving,

    input  logic         box_write,
    input  logic         box_memory,
    input  logic [6:0]   box_row,
    input  logic [59:0]  box_data,

    output logic [1:0]   row_release,
    output logic [13:0]  row_release_row,

    input  logic [103:0] node_bases,
    output logic         build_done,
    output logic [1:0]   build_chunk,

    input  logic         record_valid,
    input  logic [25:0]  record_address,
    input  logic [7:0]   record_first,
    input  logic [7:0]   record_extra,
    output logic         record_take,

    input  logic         prim_valid,
    input  logic [25:0]  prim_address,
    input  logic [511:0] prim_data,
    output logic         prim_take,

    output logic         line_valid,
    input  logic         line_ready,
    output logic [31:0]  line_addr,
    output logic [511:0] line_data,
    output logic         line_build_last,
    output logic [8:0]   line_count
);

    logic advance;
    logic node_take;
    logic line_complete;

    // Issue stage: pick one unread child per memory
    logic       started;
    logic [7:0] unread;
    logic       own_done;
    logic [7:0] child_mask;
    logic [7:0] pending;
    logic [7:0] memory_bits;
    logic [7:0] pending_first;
    logic [7:0] pending_second;
    logic [7:0] pick_first;
    logic [7:0] pick_second;
    logic [2:0] slot_first;
    logic [2:0] slot_second;
    logic [7:0] remaining;
    logic       issue;
    logic       need_own;
    logic       own_memory;
    logic       own_write;
    logic       read_first;
    logic       read_second;

    for (genvar child = 0; child < 8; child++) begin : g_memory_bit
        assign memory_bits[child] = job_rows[8 * child + 7];
        assign child_mask[child]  = job_count > 4'(child);
    end

    // A node box that lost its write port waits one entry deep; a read of
    // that row holds until the write is done
    logic        waiting_valid;
    logic        waiting_memory;
    logic [6:0]  waiting_row;
    logic [59:0] waiting_box;
    logic [1:0]  builder_uses;
    logic        waiting_go;
    logic        direct_write;
    logic        to_waiting;
    logic [7:0]  blocked;

    assign builder_uses = {box_write & box_memory, box_write & ~box_memory};

    for (genvar child = 0; child < 8; child++) begin : g_blocked
        assign blocked[child] = waiting_valid & (job_rows[8 * child +: 8] == {waiting_memory, waiting_row});
    end

    assign pending        = started ? unread : child_mask;
    assign pending_first  = pending & ~memory_bits & ~blocked;
    assign pending_second = pending & memory_bits & ~blocked;
    assign pick_first     = pending_first & (~pending_first + 8'd1);
    assign pick_second    = pending_second & (~pending_second + 8'd1);
    assign remaining      = pending & ~pick_first & ~pick_second;
    assign read_first     = pick_first != 8'd0;
    assign read_second    = pick_second != 8'd0;

    always_comb begin
        slot_first  = 3'd0;
        slot_second = 3'd0;
        for (int child = 0; child < 8; child++) begin
            if (pick_first[child]) begin
                slot_first = slot_first | 3'(child);
            end
            if (pick_second[child]) begin
                slot_second = slot_second | 3'(child);
            end
        end
    end

    // Write the node's own box over its first child's row once that row has
    // been read. The builder's leaf writes keep their port.
    assign issue        = job_valid & advance;
    assign need_own     = job_parent & ~own_done & (~pending[0] | pick_first[0] | pick_second[0]);
    assign own_memory   = job_rows[7];
    assign waiting_go   = waiting_valid & ~builder_uses[waiting_memory];
    assign direct_write = issue & need_own & ~builder_uses[own_memory]
                        & ~(waiting_go & waiting_memory == own_memory);
    assign to_waiting   = issue & need_own & ~direct_write & (~waiting_valid | waiting_go);
    assign own_write    = direct_write | to_waiting;
    assign job_take     = issue & (remaining == 8'd0) & (~need_own | own_write);

    always_ff @(posedge clk) begin
        if (reset) begin
            started       <= 1'b0;
            own_done      <= 1'b0;
            waiting_valid <= 1'b0;
        end else begin
            if (issue) begin
                started  <= ~job_take;
                own_done <= ~job_take & (own_done | own_write);
            end
            if (to_waiting) begin
                waiting_valid <= 1'b1;
            end else if (waiting_go) begin
                waiting_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            unread <= remaining;
        end
        if (to_waiting) begin
            waiting_memory <= own_memory;
            waiting_row    <= job_rows[6:0];
            waiting_box    <= job_box;
        end
    end

    // Release every child row except the one that takes the node's box
    assign row_release[0]        = issue & read_first & ~(job_parent & pick_first[0]);
    assign row_release[1]        = issue & read_second & ~(job_parent & pick_second[0]);
    assign row_release_row[6:0]  = job_rows[8 * slot_first +: 7];
    assign row_release_row[13:7] = job_rows[8 * slot_second +: 7];

    // Memories
    logic [63:0] read_data [2];

    for (genvar memory = 0; memory < 2; memory++) begin : g_memory
        logic        write_enable;
        logic [6:0]  write_address;
        logic [63:0] write_data;
        logic        read_enable;
        logic [6:0]  read_address;
        logic        waiting_here;
        logic        direct_here;

        assign waiting_here  = waiting_go & (waiting_memory == 1'(memory));
        assign direct_here   = direct_write & (own_memory == 1'(memory));
        assign write_enable  = builder_uses[memory] | waiting_here | direct_here;
        assign write_address = builder_uses[memory] ? box_row : waiting_here ? waiting_row : job_rows[6:0];
        assign write_data    = {4'd0, builder_uses[memory] ? box_data : waiting_here ? waiting_box : job_box};
        assign read_enable   = issue & ((memory == 0) ? read_first : read_second);
        assign read_address  = (memory == 0) ? job_rows[8 * slot_first +: 7] : job_rows[8 * slot_second +: 7];

        amla_sram_128x64 u_sram (
            .clk           (clk),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data[memory]),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data)
        );
    end

    // Read stage: side information of the reads in flight
    logic       read_valid;
    logic       read_last;
    logic [1:0] read_write;
    logic [2:0] read_slot [2];
    logic [7:0] read_ref [2];
    logic [1:0] read_leaf;
    logic [29:0] read_origin;
    logic [5:0] read_exponents;
    logic [3:0] read_count;
    logic       read_root;
    logic [7:0] read_index;
    logic [1:0] read_chunk;
    logic [2:0] issue_slot [2];

    assign issue_slot[0] = slot_first;
    assign issue_slot[1] = slot_second;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else if (advance) begin
            read_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && issue) begin
            read_last      <= job_take;
            read_write     <= {read_second, read_first};
            read_root      <= ~job_parent;
            read_count     <= job_count;
            read_index     <= job_index;
            read_chunk     <= job_chunk;
            read_exponents <= job_exponents;
            for (int axis = 0; axis < 3; axis++) begin
                read_origin[10 * axis +: 10] <= job_box[20 * axis +: 10];
            end
            for (int port = 0; port < 2; port++) begin
                read_slot[port] <= issue_slot[port];
                read_ref[port]  <= job_refs[8 * issue_slot[port] +: 8];
                read_leaf[port] <= job_leaves[issue_slot[port]];
            end
        end
    end

    // Box stage: memory outputs go straight into registers
    logic        box_valid;
    logic        box_last;
    logic [1:0]  box_write_slot;
    logic [2:0]  box_slot [2];
    logic [7:0]  box_ref [2];
    logic [1:0]  box_leaf;
    logic [59:0] box_value [2];
    logic [29:0] box_origin;
    logic [5:0]  box_exponents;
    logic [3:0]  box_count;
    logic        box_root;
    logic [7:0]  box_index;
    logic [1:0]  box_chunk;

    always_ff @(posedge clk) begin
        if (reset) begin
            box_valid <= 1'b0;
        end else if (advance) begin
            box_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && read_valid) begin
            box_last       <= read_last;
            box_write_slot <= read_write;
            box_slot       <= read_slot;
            box_ref        <= read_ref;
            box_leaf       <= read_leaf;
            box_origin     <= read_origin;
            box_exponents  <= read_exponents;
            box_count      <= read_count;
            box_root       <= read_root;
            box_index      <= read_index;
            box_chunk      <= read_chunk;
            box_value[0]   <= read_data[0][59:0];
            box_value[1]   <= read_data[1][59:0];
        end
    end

    // Line stage: planes into the line, header with the last child
    logic [47:0] child_planes [2];

    for (genvar port = 0; port < 2; port++) begin : g_planes
        amla_child_planes u_planes (
            .box       (box_value[port]),
            .origin    (box_origin),
            .exponents (box_exponents),
            .planes    (child_planes[port])
        );
    end

    logic [47:0] line_planes [8];
    logic [7:0]  line_refs [8];
    logic [7:0]  line_leaves;
    logic [7:0]  line_mask;
    logic [29:0] line_origin;
    logic [5:0]  line_exponents;
    logic        line_root;
    logic [25:0] line_node_address;
    logic [8:0]  line_node_count;
    logic [1:0]  line_chunk;
    logic [25:0] node_base;

    assign node_base = node_bases[26 * box_chunk +: 26];

    always_ff @(posedge clk) begin
        if (advance && box_valid) begin
            for (int port = 0; port < 2; port++) begin
                if (box_write_slot[port]) begin
                    line_planes[box_slot[port]] <= child_planes[port];
                    line_refs[box_slot[port]]   <= box_ref[port];
                    line_leaves[box_slot[port]] <= box_leaf[port];
                end
            end
            if (box_last) begin
                for (int child = 0; child < 8; child++) begin
                    line_mask[child] <= box_count > 4'(child);
                end
                line_origin       <= box_origin;
                line_exponents    <= box_exponents;
                line_root         <= box_root;
                line_chunk        <= box_chunk;
                line_node_address <= node_base + {18'd0, box_index};
                line_node_count   <= {1'b0, box_index} + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            line_complete <= 1'b0;
        end else if (advance && box_valid && box_last) begin
            line_complete <= 1'b1;
        end else if (node_take) begin
            line_complete <= 1'b0;
        end
    end

    assign advance = ~line_complete | node_take;

    // Assemble the node line
    logic [511:0] node_data;

    for (genvar child = 0; child < 8; child++) begin : g_line
        assign node_data[48 * child +: 48]     = line_mask[child] ? line_planes[child] : 48'd0;
        assign node_data[442 + 8 * child +: 8] = line_mask[child] ? line_refs[child] : 8'd0;
        assign node_data[434 + child]          = line_mask[child] & line_leaves[child];
    end

    assign node_data[413:384] = line_origin;
    assign node_data[417:414] = {2'd0, line_exponents[1:0]};
    assign node_data[421:418] = {2'd0, line_exponents[3:2]};
    assign node_data[425:422] = {2'd0, line_exponents[5:4]};
    assign node_data[433:426] = line_mask;
    assign node_data[511:506] = 6'd0;

    // Count the jobs sure to leave the queue by the edge after next: the one
    // taken now, and the head if its last reads fit one cycle, its box write
    // cannot be refused and no finished line can stop the pipeline
    logic [7:0] left_after;
    logic [7:0] left_first;
    logic [7:0] left_second;
    logic       left_fits;
    logic       waiting_next;
    logic       complete_next;
    logic       next_take;

    assign left_after    = issue ? remaining : pending;
    assign left_first    = left_after & ~memory_bits;
    assign left_second   = left_after & memory_bits;
    assign left_fits     = ((left_first & (left_first - 8'd1)) == 8'd0) & ((left_second & (left_second - 8'd1)) == 8'd0);
    assign waiting_next  = to_waiting | (waiting_valid & ~waiting_go);
    assign complete_next = (line_complete & ~node_take) | (advance & box_valid & box_last);
    assign next_take     = job_valid & ~job_take & left_fits & ~waiting_next & ~complete_next;
    assign job_leaving   = 2'(job_take) + 2'(next_take);

    // Leaf record line
    logic [511:0] record_data;

    assign record_data = {5'd0, 1'b1, 48'd0, record_extra, record_first, 442'd0};

    // Choose the next line: primitive lines, then leaf records, then nodes.
    // A shown line stays until it is taken.
    logic       locked;
    logic [1:0] locked_source;
    logic [1:0] source;
    logic       show_prim;
    logic       show_record;

    localparam logic [1:0] NODE   = 2'd0;
    localparam logic [1:0] RECORD = 2'd1;
    localparam logic [1:0] PRIM   = 2'd2;

    always_comb begin
        if (locked) begin
            source = locked_source;
        end else if (prim_valid) begin
            source = PRIM;
        end else if (record_valid) begin
            source = RECORD;
        end else begin
            source = NODE;
        end
    end

    assign show_prim   = source == PRIM;
    assign show_record = source == RECORD;

    always_comb begin
        case (source)
            PRIM: begin
                line_valid = prim_valid;
                line_addr  = {prim_address, 6'd0};
                line_data  = prim_data;
            end
            RECORD: begin
                line_valid = record_valid;
                line_addr  = {record_address, 6'd0};
                line_data  = record_data;
            end
            default: begin
                line_valid = line_complete;
                line_addr  = {line_node_address, 6'd0};
                line_data  = node_data;
            end
        endcase
    end

    assign line_build_last = (source == NODE) & line_complete & line_root;
    assign line_count      = line_node_count;

    assign prim_take   = show_prim & prim_valid & line_ready;
    assign record_take = show_record & record_valid & line_ready;
    assign node_take   = (source == NODE) & line_complete & line_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            locked        <= 1'b0;
            locked_source <= NODE;
        end else begin
            locked        <= line_valid & ~line_ready;
            locked_source <= source;
        end
    end

    assign build_done  = node_take & line_root;
    assign build_chunk = line_chunk;

endmodule
