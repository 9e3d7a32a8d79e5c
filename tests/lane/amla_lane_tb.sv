// Lane testbench
`timescale 1ns/1ps

module amla_lane_tb;

    // case store sizes
    localparam int WORD_LIMIT = 1 << 21;
    localparam int RECORD_LIMIT = 512;
    localparam int LINE_LIMIT = 1024;
    localparam logic [31:0] MAGIC = 32'h414D4C41;

    // record flags and error kinds
    localparam int DROPPED = 4;
    localparam int NO_LAST = 2;
    localparam logic [2:0] KIND_NOT_ARMED = 3'b001;
    localparam logic [2:0] KIND_CLAIMED = 3'b010;

    // Tags 0 to 6 carry builds in turn, and tag 7 is never armed
    localparam int BUILD_TAGS = 7;
    localparam int UNARMED_TAG = 7;

    // Run settings
    string case_name = "mixed";
    string case_path = "";
    real period_ns = 0.714;
    real drive_delay;
    real control_delay;
    int seed = 1;
    int gap_percent = 0;
    int hold_percent = 0;
    int share_percent = 0;
    int drop_percent = 0;
    longint cycle_limit = 100000;
    longint progress_limit = 5000;

    // Clock and edge count
    logic clk = 0;
    longint cycle = 0;

    // Errors
    int error_count = 0;
    string first_error = "";
    bit finished = 0;

    function automatic void fail(string message);
        if (finished) begin
            return;
        end
        error_count++;
        if (first_error == "") begin
            first_error = $sformatf("edge %0d: %s", cycle, message);
        end
        $display("[%0d] ERROR: %s", cycle, message);
    endfunction

    function automatic void note(string message);
        if (!finished) begin
            $display("[%0d] %s", cycle, message);
        end
    endfunction

    // Lane ports
    logic         core_reset;
    logic         axi_clear = 1;
    logic         scan_en = 0;
    logic [6:0]   scan_in = '0;
    logic [6:0]   scan_out;
    logic         beat_valid;
    logic         lane_ready;
    logic [1:0]   lane_room;
    logic         beat_last;
    logic [2:0]   beat_tag;
    logic [31:0]  beat_id;
    logic [287:0] beat_data;
    logic         descriptor_armed;
    logic [1:0][7:0]  descriptor_exponent;
    logic [1:0][95:0] descriptor_origin;
    logic [1:0][25:0] descriptor_node_base;
    logic [1:0][25:0] descriptor_prim_base;
    logic         chunk_started;
    logic         claim_busy;
    logic         head_valid;
    logic [31:0]  head_address;
    logic [511:0] head_data;
    logic         head_build_last;
    logic [8:0]   head_count;
    logic         head_take;
    logic         port_done;
    logic [8:0]   port_done_count;
    logic         done_valid;
    logic [2:0]   done_tag;
    logic [8:0]   done_count;
    logic         error_valid;
    logic [2:0]   error_tag;
    logic [2:0]   error_kind;
    logic         stale_busy;

    amla_lane dut (
        .clk                  (clk),
        .reset                (core_reset),
        .axi_clear            (axi_clear),
        .scan_en              (scan_en),
        .scan_in              (scan_in),
        .scan_out             (scan_out),
        .tri_valid            (beat_valid),
        .tri_ready            (lane_ready),
        .tri_room             (lane_room),
        .tri_last             (beat_last),
        .tri_tag              (beat_tag),
        .tri_id               (beat_id),
        .tri_data             (beat_data),
        .descriptor_armed     (descriptor_armed),
        .descriptor_exponent  (descriptor_exponent),
        .descriptor_origin    (descriptor_origin),
        .descriptor_node_base (descriptor_node_base),
        .descriptor_prim_base (descriptor_prim_base),
        .chunk_started        (chunk_started),
        .claim_busy           (claim_busy),
        .head_valid           (head_valid),
        .head_address         (head_address),
        .head_data            (head_data),
        .head_build_last      (head_build_last),
        .head_count           (head_count),
        .head_take            (head_take),
        .port_done            (port_done),
        .port_done_count      (port_done_count),
        .done_valid           (done_valid),
        .done_tag             (done_tag),
        .done_count           (done_count),
        .error_valid          (error_valid),
        .error_tag            (error_tag),
        .error_kind           (error_kind),
        .stale_busy           (stale_busy)
    );

    // Core reset pipeline of the top
    logic rst_n = 0;
    logic reset_sampled;
    logic [1:0] reset_stage;
    logic core_quiet;

    always_ff @(posedge clk) begin
        reset_sampled <= rst_n;
        reset_stage   <= {reset_stage[0], !reset_sampled};
    end

    assign core_reset = reset_stage[1];
    assign core_quiet = !rst_n || !reset_sampled || reset_stage != 2'b00;

    // Register block: descriptors, armed bits and release toggles
    // The software writes them just after an s_axi_aclk edge (every other clk edge), which the lane sees as
    // registers loaded at that edge.
    logic [31:0] slot_origin [8][3];
    logic [7:0]  slot_exponent [8];
    logic [25:0] slot_node_base [8];
    logic [25:0] slot_prim_base [8];
    logic [7:0]  tag_armed = '0;
    logic [7:0]  release_toggle = '0;

    // Triangle pins and the top's port register
    logic         pin_valid = 0;
    logic         pin_last = 0;
    logic [2:0]   pin_tag = '0;
    logic [31:0]  pin_id = '0;
    logic [287:0] pin_data = '0;
    logic         pin_ready;
    logic [7:0]   pin_index;
    logic         beat_first;
    logic         pin_taken;
    logic         pin_first;
    logic         pin_end;

    assign pin_taken = pin_valid && pin_ready;
    assign pin_first = pin_index == 8'd0;
    assign pin_end   = pin_last || pin_index == 8'd255;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            beat_valid <= 1'b0;
            pin_index  <= 8'd0;
        end else begin
            beat_valid <= pin_taken;
            if (pin_taken) begin
                pin_index <= pin_end ? 8'd0 : pin_index + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pin_ready) begin
            beat_last  <= pin_last;
            beat_tag   <= pin_tag;
            beat_id    <= pin_id;
            beat_data  <= pin_data;
            beat_first <= pin_first;
        end
    end

    // Tag claims of the top, with the other lane idle
    // The top takes the armed bits, releases and descriptors into clk at every edge, so a chunk gets the
    // descriptor as it stood before the edge at which the pins take its first triangle.
    logic [7:0]   armed_seen;
    logic [7:0]   release_seen;
    logic [7:0]   toggle_seen;
    logic [155:0] descriptor_seen [8];
    logic [7:0]   claim;
    logic [7:0]   released;
    logic         claim_start;
    logic         claim_taken;

    always_ff @(posedge clk) begin
        armed_seen   <= tag_armed;
        release_seen <= release_toggle;
        toggle_seen  <= release_seen;
        for (int tag = 0; tag < 8; tag++) begin
            descriptor_seen[tag] <= {slot_exponent[tag], slot_origin[tag][2], slot_origin[tag][1],
                                     slot_origin[tag][0], slot_node_base[tag], slot_prim_base[tag]};
        end
    end

    assign released         = release_seen ^ toggle_seen;
    assign claim_start      = beat_valid && beat_first;
    assign descriptor_armed = armed_seen[beat_tag];
    assign claim_busy       = claim[beat_tag] && !released[beat_tag];
    assign claim_taken      = claim_start && descriptor_armed && !claim_busy;

    always_ff @(posedge clk) begin
        if (core_reset || axi_clear) begin
            claim <= '0;
        end else begin
            claim <= (claim & ~released) | (claim_taken ? 8'd1 << beat_tag : 8'd0);
        end
    end

    // Ready pin of the top, admitting a first triangle only within the lane's room
    logic       built_last;
    logic       first_after;
    logic [1:0] on_the_way;
    logic       room_left;

    assign first_after = pin_taken ? pin_end : pin_index == 8'd0;
    assign on_the_way  = {1'b0, built_last} + {1'b0, claim_taken} + {1'b0, pin_taken && pin_index == 8'd0};
    assign room_left   = on_the_way == 2'd0 ? lane_room[0] : on_the_way == 2'd1 ? lane_room[1] : 1'b0;

    always_ff @(posedge clk) begin
        if (core_quiet || axi_clear) begin
            pin_ready <= 1'b0;
        end else begin
            pin_ready <= lane_ready && (!first_after || room_left);
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            built_last <= 1'b0;
        end else begin
            built_last <= claim_taken;
        end
    end

    // Descriptor queue of the top
    // A built first triangle pushes the copy of its tag as it passes into the lane, and the oldest entry is
    // dropped one edge after the lane raises chunk_started. The lane reads entry chunk_started.
    logic [155:0] waiting [2];
    logic [1:0]   waiting_count;
    logic [1:0]   waiting_slot;

    assign waiting_slot = waiting_count - {1'b0, chunk_started};

    always_ff @(posedge clk) begin
        if (core_reset) begin
            waiting_count <= 2'd0;
        end else begin
            waiting_count <= waiting_slot + {1'b0, claim_taken};
        end
    end

    always_ff @(posedge clk) begin
        if (claim_taken && waiting_slot == 2'd0) begin
            waiting[0] <= descriptor_seen[beat_tag];
        end else if (chunk_started) begin
            waiting[0] <= waiting[1];
        end
        if (claim_taken && waiting_slot == 2'd1) begin
            waiting[1] <= descriptor_seen[beat_tag];
        end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_waiting
        assign {descriptor_exponent[entry], descriptor_origin[entry], descriptor_node_base[entry],
                descriptor_prim_base[entry]} = waiting[entry];
    end

    // Node arbiter of the top, with a stand-in for the other lane's queue head
    logic         other_valid = 0;
    logic         node_valid;
    logic         node_ready = 1;
    logic [31:0]  node_addr;
    logic [511:0] node_data;
    logic         previous;
    logic         grant;
    logic         take;
    logic         load;
    logic         skid_valid;
    logic         skid_build_last;
    logic [8:0]   skid_count;
    logic         skid_lane;
    logic         out_build_last;
    logic [8:0]   out_count;
    logic         out_lane;
    logic         accepted_last;
    logic         accepted_lane;

    assign grant     = other_valid && (!head_valid || !previous);
    assign take      = (head_valid || other_valid) && !skid_valid;
    assign head_take = take && !grant;
    assign load      = !node_valid || node_ready;
    assign port_done = accepted_last && !accepted_lane;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            previous <= 1'b0;
        end else if (take) begin
            previous <= grant;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset || core_quiet) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= !load && (skid_valid || take);
        end
    end

    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            skid_build_last <= grant ? 1'b0 : head_build_last;
            skid_count      <= grant ? 9'd0 : head_count;
            skid_lane       <= grant;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset || core_quiet) begin
            node_valid <= 1'b0;
        end else if (load) begin
            node_valid <= skid_valid || take;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            out_build_last <= skid_valid ? skid_build_last : (grant ? 1'b0 : head_build_last);
            out_count      <= skid_valid ? skid_count : (grant ? 9'd0 : head_count);
            out_lane       <= skid_valid ? skid_lane : grant;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            accepted_last <= 1'b0;
        end else begin
            accepted_last <= node_valid && node_ready && out_build_last;
        end
    end

    always_ff @(posedge clk) begin
        accepted_lane   <= out_lane;
        port_done_count <= out_count;
    end

    // Case store
    logic [31:0] words [WORD_LIMIT];
    int record_count = 0;
    int rec_word [RECORD_LIMIT];
    int rec_flags [RECORD_LIMIT];
    int rec_size [RECORD_LIMIT];
    int rec_triangles [RECORD_LIMIT];
    int rec_errors [RECORD_LIMIT];
    int rec_nodes [RECORD_LIMIT];
    int rec_line_total [RECORD_LIMIT];
    int rec_lines [RECORD_LIMIT];

    // Record progress
    int rec_tag [RECORD_LIMIT];
    bit rec_armed [RECORD_LIMIT];
    bit rec_started [RECORD_LIMIT];
    bit rec_done [RECORD_LIMIT];
    int rec_received [RECORD_LIMIT];
    longint rec_arm_edge [RECORD_LIMIT];

    // Records that the lane builds, in file order
    int plan [$];

    // Expected lines by address, and which have arrived
    int line_owner [logic [31:0]];
    bit line_seen [int];

    // Builds and error events in the order the lane must report them
    int done_expected [$];
    int error_expected_tag [$];
    logic [2:0] error_expected_kind [$];

    // Progress shared between the processes
    bit reset_seen = 0;
    bit checking = 0;
    bit traffic_go = 0;
    bit tag_busy [8];
    int beats_taken = 0;
    int lines_taken = 0;
    int builds_done = 0;
    int drops_sent = 0;
    int overwrite_tags [$];
    int overwrites = 0;
    int gaps_left = 0;
    int gap_cycles = 0;
    int refused_cycles = 0;
    longint last_progress_edge = 0;

    function automatic int parse_records(int total);
        int position;
        position = 2;
        for (int record = 0; record < total; record++) begin
            if (record >= RECORD_LIMIT || position + 8 >= WORD_LIMIT || $isunknown(words[position])) begin
                fail($sformatf("case file ends or overflows at record %0d", record));
                return 0;
            end
            rec_word[record] = position;
            rec_flags[record] = words[position][15:0];
            rec_size[record] = words[position + 7];
            rec_triangles[record] = position + 8;
            position += 8 + 10 * rec_size[record];
            rec_errors[record] = words[position];
            rec_nodes[record] = words[position + 1];
            rec_line_total[record] = words[position + 2];
            rec_lines[record] = position + 3;
            position += 3 + 17 * rec_line_total[record];
            if (rec_size[record] < 1 || rec_size[record] > 256 || rec_line_total[record] > LINE_LIMIT) begin
                fail($sformatf("case record %0d is malformed", record));
                return 0;
            end

            // Clear progress explicitly, since a random start fills the testbench's variables too
            rec_tag[record] = 0;
            rec_armed[record] = 0;
            rec_started[record] = 0;
            rec_done[record] = 0;
            rec_received[record] = 0;
            rec_arm_edge[record] = 0;
        end
        return total;
    endfunction

    task automatic load_cases(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            finish_run();
        end
        $fclose(handle);
        $readmemh(path, words);
        if (words[0] !== MAGIC) begin
            fail($sformatf("%s does not begin with the case magic word", path));
            finish_run();
        end
        record_count = parse_records(words[1]);

        // Build every record that the case builds with a last triangle
        for (int record = 0; record < record_count; record++) begin
            if ((rec_flags[record] & (DROPPED | NO_LAST)) == 0 && rec_errors[record] == 0) begin
                plan.push_back(record);
            end
        end
        note($sformatf("loaded %0d records from %s, %0d to build", record_count, path, plan.size()));
    endtask

    // Expected lines
    function automatic void register_lines(int record);
        for (int line = 0; line < rec_line_total[record]; line++) begin
            logic [31:0] address;
            int key;
            address = words[rec_lines[record] + 17 * line];
            key = record * LINE_LIMIT + line;
            if (line_owner.exists(address)) begin
                fail($sformatf("records %0d and %0d share line address %08h", line_owner[address] / LINE_LIMIT,
                               record, address));
            end
            line_owner[address] = key;
            line_seen[key] = 0;
        end
    endfunction

    function automatic void check_line(logic [31:0] address, logic [511:0] data, logic build_last,
                                       logic [8:0] count);
        int key;
        int record;
        int line;
        int position;
        lines_taken++;
        last_progress_edge = cycle;
        if ($isunknown(address) || $isunknown(data) || $isunknown(build_last)) begin
            fail($sformatf("head line with unknown bits at %08h", address));
            return;
        end
        if (!line_owner.exists(address)) begin
            fail($sformatf("line at %08h belongs to no build in flight", address));
            return;
        end
        key = line_owner[address];
        record = key / LINE_LIMIT;
        line = key % LINE_LIMIT;
        if (line_seen[key]) begin
            fail($sformatf("line %0d of record %0d at %08h taken twice", line, record, address));
            return;
        end
        position = rec_lines[record] + 17 * line + 1;
        for (int word = 0; word < 16; word++) begin
            if (data[32 * word +: 32] !== words[position + word]) begin
                fail($sformatf("line %0d of record %0d at %08h: word %0d is %08h, expected %08h", line, record,
                               address, word, data[32 * word +: 32], words[position + word]));
                break;
            end
        end
        line_seen[key] = 1;
        rec_received[record]++;

        // The last line of a build carries its node count
        if (build_last !== (rec_received[record] == rec_line_total[record])) begin
            fail($sformatf("line %0d of record %0d: build end flag %b after %0d of %0d lines", line, record,
                           build_last, rec_received[record], rec_line_total[record]));
        end else if (build_last && count != 9'(rec_nodes[record])) begin
            fail($sformatf("record %0d ends with a count of %0d nodes, expected %0d", record, count,
                           rec_nodes[record]));
        end
    endfunction

    function automatic void check_done();
        int record;
        if (done_expected.size() == 0) begin
            fail($sformatf("done event for tag %0d with no build in flight", done_tag));
            return;
        end
        record = done_expected.pop_front();
        if (done_tag !== 3'(rec_tag[record]) || done_count !== 9'(rec_nodes[record])) begin
            fail($sformatf("done event tag %0d count %0d, expected tag %0d count %0d for record %0d", done_tag,
                           done_count, rec_tag[record], rec_nodes[record], record));
        end
        if (rec_received[record] != rec_line_total[record]) begin
            fail($sformatf("record %0d done after %0d of %0d lines", record, rec_received[record],
                           rec_line_total[record]));
        end
        rec_done[record] = 1;
        tag_busy[rec_tag[record]] = 0;
        builds_done++;
        last_progress_edge = cycle;
        note($sformatf("done: record %0d on tag %0d, %0d nodes, %0d lines", record, rec_tag[record],
                       rec_nodes[record], rec_line_total[record]));
    endfunction

    function automatic void check_error();
        if (error_expected_tag.size() == 0) begin
            fail($sformatf("error event tag %0d kind %03b with no dropped chunk", error_tag, error_kind));
            return;
        end
        if (error_tag !== 3'(error_expected_tag[0]) || error_kind !== error_expected_kind[0]) begin
            fail($sformatf("error event tag %0d kind %03b, expected tag %0d kind %03b", error_tag, error_kind,
                           error_expected_tag[0], error_expected_kind[0]));
        end
        void'(error_expected_tag.pop_front());
        void'(error_expected_kind.pop_front());
    endfunction

    // Lane outputs, judged only once the first reset has acted
    always @(posedge clk) begin
        if (checking) begin
            if ($isunknown({head_valid, done_valid, error_valid, lane_ready, lane_room, chunk_started,
                            stale_busy})) begin
                fail("a control output of the lane is unknown");
            end
            if (stale_busy !== 1'b0) begin
                fail("stale_busy is high with no register-block reset");
            end
            if (scan_out !== '0) begin
                fail("scan_out is not low");
            end
            if (head_take && head_valid === 1'b1) begin
                check_line(head_address, head_data, head_build_last, head_count);
            end
            if (done_valid === 1'b1) begin
                check_done();
            end
            if (error_valid === 1'b1) begin
                check_error();
            end
            if (pin_valid && !pin_ready) begin
                refused_cycles++;
            end
            if (claim_taken && waiting_slot == 2'd2) begin
                fail("a built chunk's descriptor found both queue entries taken");
            end
            if (chunk_started === 1'b1 && waiting_count == 2'd0) begin
                fail("chunk_started with no descriptor in the queue");
            end
        end
        if (core_reset === 1'b1) begin
            reset_seen = 1;
        end else if (reset_seen && !core_quiet) begin
            checking = 1;
        end
    end

    // Clock from time
    initial begin
        real half;
        void'($value$plusargs("period_ns=%f", period_ns));
        half = period_ns / 2.0;
        forever begin
            #(half);
            cycle = cycle + 1;
            clk = 1;
            #(half);
            clk = 0;
        end
    end

    // Node port: node_ready and the other lane's queue head
    initial begin
        int stretch;
        bit other_taken;
        stretch = 0;
        forever begin
            @(posedge clk);
            other_taken = take && grant;
            #(drive_delay);
            if (other_taken) begin
                other_valid = 0;
            end
            if (stretch > 0) begin
                stretch--;
                node_ready = 0;
            end else if (traffic_go && hold_percent > 0 && $urandom_range(999) < 3) begin
                stretch = $urandom_range(200, 20);
                node_ready = 0;
            end else begin
                node_ready = $urandom_range(99) >= hold_percent;
            end
            if (!other_valid && traffic_go && $urandom_range(99) < share_percent) begin
                other_valid = 1;
            end
        end
    end

    // Watchdog
    initial begin
        forever begin
            @(posedge clk);
            if (cycle > cycle_limit) begin
                fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
                dump_state();
                finish_run();
            end
            if (traffic_go && cycle - last_progress_edge > progress_limit) begin
                fail($sformatf("watchdog: no triangle, line or event for %0d cycles", progress_limit));
                dump_state();
                finish_run();
            end
            if (error_count > 20) begin
                note("stopping after 20 errors");
                finish_run();
            end
        end
    end

    function automatic void dump_state();
        note($sformatf("%0d beats and %0d lines taken, %0d of %0d builds done, %0d builds and %0d errors awaited",
                       beats_taken, lines_taken, builds_done, plan.size(), done_expected.size(),
                       error_expected_tag.size()));
        foreach (done_expected[index]) begin
            int record;
            record = done_expected[index];
            note($sformatf("record %0d on tag %0d: %0d of %0d lines", record, rec_tag[record], rec_received[record],
                           rec_line_total[record]));
        end
        note($sformatf("tri_ready %b (lane %b), tri_room %b, head_valid %b, node_ready %b, %0d descriptors queued",
                       pin_ready, lane_ready, lane_room, head_valid, node_ready, waiting_count));
    endfunction

    // Software: write a descriptor and arm its tag
    task automatic arm_record(int record, int tag);
        int position;
        position = rec_word[record] + 1;
        while (cycle % 2 == 0) begin
            @(posedge clk);
            #(control_delay);
        end
        for (int axis = 0; axis < 3; axis++) begin
            slot_origin[tag][axis] = words[position + axis];
        end
        slot_exponent[tag] = words[position + 3][7:0];
        slot_node_base[tag] = words[position + 4][31:6];
        slot_prim_base[tag] = words[position + 5][31:6];
        tag_armed[tag] = 1'b1;
        release_toggle[tag] = !release_toggle[tag];
        rec_tag[record] = tag;
        rec_armed[record] = 1;
        rec_arm_edge[record] = cycle;
        tag_busy[tag] = 1;
        register_lines(record);
    endtask

    // Software: overwrite the descriptor of each chunk that has started
    // The chunk must be built from the copy taken before the edge at which the pins took its first triangle, so
    // the slot is inverted at the first s_axi_aclk edge after that edge. A lane or top that reads the descriptor
    // any later builds from the inverted slot and fails the line checks.
    initial begin
        forever begin
            @(posedge clk);
            #(control_delay);
            if (cycle % 2 == 1) begin
                while (overwrite_tags.size() != 0) begin
                    int tag;
                    tag = overwrite_tags.pop_front();
                    for (int axis = 0; axis < 3; axis++) begin
                        slot_origin[tag][axis] = ~slot_origin[tag][axis];
                    end
                    slot_exponent[tag] = ~slot_exponent[tag];
                    slot_node_base[tag] = ~slot_node_base[tag];
                    slot_prim_base[tag] = ~slot_prim_base[tag];
                    overwrites++;
                end
            end
        end
    end

    // Arm each build's tag ahead of its chunk, once the build before on that tag is done
    // Arming one chunk ahead lets two built first triangles wait in the top's descriptor queue at once. Arming
    // further ahead could arm a tag that a dropped chunk expects to find claimed.
    initial begin
        wait (traffic_go);
        for (int index = 0; index < plan.size(); index++) begin
            int tag;
            tag = index % BUILD_TAGS;
            if (index > 1) begin
                wait (rec_started[plan[index - 2]]);
            end
            while (tag_busy[tag]) begin
                @(posedge clk);
            end
            #(control_delay);
            arm_record(plan[index], tag);
        end
    end

    // Present one chunk at the pins, leaving random gaps after beats that are taken
    task automatic send_chunk(int record, int tag, int count, bit built);
        int beat;
        beat = 0;
        while (beat < count) begin
            int position;
            position = rec_triangles[record] + 10 * beat;
            pin_valid = 1;
            pin_tag = beat == 0 ? 3'(tag) : 3'($urandom_range(7));
            pin_id = words[position];
            for (int word = 0; word < 9; word++) begin
                pin_data[32 * word +: 32] = words[position + 1 + word];
            end
            pin_last = beat == count - 1;
            @(posedge clk);
            if (pin_ready) begin
                if (beat == 0) begin
                    if (built) begin
                        rec_started[record] = 1;
                        done_expected.push_back(record);
                        overwrite_tags.push_back(tag);
                        note($sformatf("starts record %0d on tag %0d, %0d triangles, %0d lines", record, tag, count,
                                       rec_line_total[record]));
                    end else begin
                        error_expected_tag.push_back(tag);
                        error_expected_kind.push_back(tag == UNARMED_TAG ? KIND_NOT_ARMED : KIND_CLAIMED);
                        note($sformatf("starts a chunk of %0d triangles on tag %0d, to be dropped", count, tag));
                    end
                end
                beat++;
                beats_taken++;
                last_progress_edge = cycle;
                if (beat < count && $urandom_range(99) < gap_percent) begin
                    gaps_left = $urandom_range(4, 1);
                end
            end
            #(drive_delay);
            while (gaps_left > 0) begin
                idle_pins();
                gaps_left--;
                gap_cycles++;
                @(posedge clk);
                #(drive_delay);
            end
        end
        idle_pins();
    endtask

    // Idle pins carry junk, which the top's register loads all the same
    function automatic void idle_pins();
        pin_valid = 0;
        pin_last = 1'($urandom_range(1));
        pin_tag = 3'($urandom_range(7));
        pin_id = $urandom;
        for (int word = 0; word < 9; word++) begin
            pin_data[32 * word +: 32] = $urandom;
        end
    endfunction

    // Send the planned chunks, with a dropped chunk before some of them
    task automatic send_all();
        int previous_tag;
        previous_tag = -1;
        foreach (plan[index]) begin
            int record;
            record = plan[index];
            if ($urandom_range(99) < drop_percent) begin
                int tag;
                tag = previous_tag >= 0 && $urandom_range(1) == 1 ? previous_tag : UNARMED_TAG;
                send_chunk(record, tag, $urandom_range(rec_size[record] < 12 ? rec_size[record] : 12, 1), 0);
                drops_sent++;
            end
            while (!rec_armed[record] || cycle < rec_arm_edge[record] + 3) begin
                @(posedge clk);
                #(drive_delay);
            end
            send_chunk(record, rec_tag[record], rec_size[record], 1);
            previous_tag = rec_tag[record];
        end
    endtask

    task automatic finish_run();
        if (finished) begin
            return;
        end
        note($sformatf("%0d beats, %0d lines, %0d builds, %0d dropped chunks, %0d gap cycles, %0d cycles not ready",
                       beats_taken, lines_taken, builds_done, drops_sent, gap_cycles, refused_cycles));
        note($sformatf("%0d descriptors overwritten after their chunk started", overwrites));

        // Print nothing after the verdict but the closing error, which fails the run's exit status
        finished = 1;
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
            $error("testbench found %0d errors", error_count);
        end
        $finish;
    endtask

    // Run
    initial begin
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("cases=%s", case_path));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("gap=%d", gap_percent));
        void'($value$plusargs("hold=%d", hold_percent));
        void'($value$plusargs("share=%d", share_percent));
        void'($value$plusargs("drop=%d", drop_percent));
        void'($urandom(seed));
        drive_delay = period_ns / 4.0;
        control_delay = period_ns / 8.0;
        for (int tag = 0; tag < 8; tag++) begin
            tag_busy[tag] = 0;
            for (int axis = 0; axis < 3; axis++) begin
                slot_origin[tag][axis] = '0;
            end
            slot_exponent[tag] = '0;
            slot_node_base[tag] = '0;
            slot_prim_base[tag] = '0;
        end
        idle_pins();
        $display("amla_lane_tb: case %s, gaps %0d%%, node_ready low %0d%%, other lane %0d%%, drops %0d%%, seed %0d",
                 case_name, gap_percent, hold_percent, share_percent, drop_percent, seed);
        if (case_path == "") begin
            case_path = {"tests/cases/", case_name, ".hex"};
        end
        load_cases(case_path);

        // Reset both domains, then release the core
        repeat (8) @(posedge clk);
        #(control_delay);
        rst_n = 1;
        axi_clear = 0;
        wait (checking);
        repeat (2) @(posedge clk);
        #(drive_delay);
        last_progress_edge = cycle;
        traffic_go = 1;

        send_all();
        while (done_expected.size() != 0 || error_expected_tag.size() != 0 || builds_done != plan.size()) begin
            @(posedge clk);
        end
        repeat (50) @(posedge clk);
        foreach (plan[index]) begin
            if (!rec_done[plan[index]]) begin
                fail($sformatf("record %0d was never reported done", plan[index]));
            end
        end
        if (head_valid !== 1'b0) begin
            fail("the lane still shows a line after its last build");
        end
        finish_run();
    end

endmodule
