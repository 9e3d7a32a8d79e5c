// Amla-BVH top-level testbench
`timescale 1ns/1ps

module amla_bvh_tb;

    // case store sizes
    localparam int WORD_LIMIT = 1 << 21;
    localparam int RECORD_LIMIT = 512;
    localparam int LINE_LIMIT = 1024;
    localparam logic [31:0] MAGIC = 32'h414D4C41;

    // record flags
    localparam int ARM = 1;
    localparam int NO_LAST = 2;
    localparam int DROPPED = 4;
    localparam int SAME_CYCLE = 8;
    localparam int ONE_APART = 16;

    // error bits of a tag
    localparam int NOT_ARMED = 1;
    localparam int CLAIMED = 2;
    localparam int OVERLENGTH = 4;

    // register map
    localparam logic [11:0] ID_ADDRESS = 12'h000;
    localparam logic [11:0] STATUS_ADDRESS = 12'h004;
    localparam logic [11:0] DONE_ADDRESS = 12'h008;
    localparam logic [11:0] ERROR_ADDRESS = 12'h00C;
    localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
    localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h014;
    localparam int ORIGIN_X = 0;
    localparam int ORIGIN_Y = 1;
    localparam int ORIGIN_Z = 2;
    localparam int EXTENT = 3;
    localparam int NODE_BASE = 4;
    localparam int PRIM_BASE = 5;
    localparam int COUNT = 6;
    localparam logic [31:0] ARMED = 32'h8000_0000;
    localparam logic [31:0] STALE_BUSY = 32'h0001_0000;

    // write orders of the AXI master
    localparam int TOGETHER = 0;
    localparam int ADDRESS_FIRST = 1;
    localparam int DATA_FIRST = 2;

    // node_ready modes
    localparam int NODE_ALWAYS = 0;
    localparam int NODE_RANDOM = 1;
    localparam int NODE_PERIODIC = 2;

    // Clocks, resets and ports
    logic clk = 0;
    logic s_axi_aclk = 0;
    logic rst_n = 0;
    logic s_axi_aresetn = 0;

    logic         tri_valid [2];
    logic         tri_ready [2];
    logic         tri_last [2];
    logic [2:0]   tri_tag [2];
    logic [31:0]  tri_id [2];
    logic [287:0] tri_data [2];

    logic         node_valid;
    logic         node_ready = 1;
    logic [31:0]  node_addr;
    logic [511:0] node_data;

    logic [11:0]  s_axi_awaddr;
    logic         s_axi_awvalid;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata;
    logic [3:0]   s_axi_wstrb;
    logic         s_axi_wvalid;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready;
    logic [11:0]  s_axi_araddr;
    logic         s_axi_arvalid;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready;
    logic         irq;

    logic         scan_en = 0;
    logic [15:0]  scan_in = 0;
    logic [15:0]  scan_out;

    // Elaborate another lane count
    // A netlist has no parameter, so the override is given only when a run
    // asks for it with AMLA_LANES.
`ifdef AMLA_LANES
    amla_bvh #(.LANES(`AMLA_LANES)) dut (
`else
    amla_bvh dut (
`endif
        .clk           (clk),
        .rst_n         (rst_n),
        .tri0_valid    (tri_valid[0]),
        .tri0_ready    (tri_ready[0]),
        .tri0_last     (tri_last[0]),
        .tri0_tag      (tri_tag[0]),
        .tri0_id       (tri_id[0]),
        .tri0_data     (tri_data[0]),
        .tri1_valid    (tri_valid[1]),
        .tri1_ready    (tri_ready[1]),
        .tri1_last     (tri_last[1]),
        .tri1_tag      (tri_tag[1]),
        .tri1_id       (tri_id[1]),
        .tri1_data     (tri_data[1]),
        .node_valid    (node_valid),
        .node_ready    (node_ready),
        .node_addr     (node_addr),
        .node_data     (node_data),
        .s_axi_aclk    (s_axi_aclk),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .irq           (irq),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    amla_axi_master axi (
        .aclk    (s_axi_aclk),
        .aresetn (s_axi_aresetn),
        .awaddr  (s_axi_awaddr),
        .awvalid (s_axi_awvalid),
        .awready (s_axi_awready),
        .wdata   (s_axi_wdata),
        .wstrb   (s_axi_wstrb),
        .wvalid  (s_axi_wvalid),
        .wready  (s_axi_wready),
        .bresp   (s_axi_bresp),
        .bvalid  (s_axi_bvalid),
        .bready  (s_axi_bready),
        .araddr  (s_axi_araddr),
        .arvalid (s_axi_arvalid),
        .arready (s_axi_arready),
        .rdata   (s_axi_rdata),
        .rresp   (s_axi_rresp),
        .rvalid  (s_axi_rvalid),
        .rready  (s_axi_rready),
        .irq     (irq)
    );

    // Run settings
    string test_name = "workload";
    string case_path = "";
    real period_ns = 0.714;
    real drive_delay;
    real control_delay;
    int seed = 1;
    longint cycle_limit = 400000;
    longint progress_limit = 30000;
    bit bubbles_are_errors = 0;
    bit prewrite_enabled = 0;
    bit scramble_tags = 0;
    int node_mode = NODE_ALWAYS;

    // Core edge count; s_axi_aclk rises on odd edges
    longint cycle = 0;

    // Lanes seen at the ports after reset
    int lanes_present = 2;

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
        if (finished) begin
            return;
        end
        $display("[%0d] %s", cycle, message);
    endfunction

    // Case store
    logic [31:0] words [WORD_LIMIT];
    int word_count = 0;
    int record_count = 0;

    int rec_word [RECORD_LIMIT];
    int rec_lane [RECORD_LIMIT];
    int rec_tag [RECORD_LIMIT];
    int rec_flags [RECORD_LIMIT];
    int rec_size [RECORD_LIMIT];
    int rec_triangles [RECORD_LIMIT];
    int rec_errors [RECORD_LIMIT];
    int rec_nodes [RECORD_LIMIT];
    int rec_line_total [RECORD_LIMIT];
    int rec_lines [RECORD_LIMIT];

    // Record progress
    bit rec_started [RECORD_LIMIT];
    bit rec_sent [RECORD_LIMIT];
    bit rec_armed [RECORD_LIMIT];
    bit rec_prewritten [RECORD_LIMIT];
    bit rec_done [RECORD_LIMIT];
    bit rec_stale [RECORD_LIMIT];
    bit rec_active [RECORD_LIMIT];
    int rec_received [RECORD_LIMIT];
    int rec_sends [RECORD_LIMIT];
    longint rec_start_edge [RECORD_LIMIT];
    longint rec_end_edge [RECORD_LIMIT];
    longint rec_cost [RECORD_LIMIT];
    bit rec_starved [RECORD_LIMIT];
    int rec_partner [RECORD_LIMIT];

    // Expected lines by address, and which have arrived
    int line_owner [logic [31:0]];
    bit line_seen [int];

    // Error events still to be seen
    int pending_record [$];
    int pending_bit [$];
    longint pending_edge [$];
    bit pending_optional [$];
    int matched_record [$];
    int matched_bit [$];
    longint matched_edge [$];

    // Lane drivers
    int lane_queue [2][$];
    int lane_record [2] = '{-1, -1};
    int lane_beat [2] = '{0, 0};
    longint lane_present_edge [2] = '{0, 0};
    longint lane_plan_edge [2] = '{0, 0};
    int lane_cost_record [2] = '{-1, -1};
    int lane_accepted [2] = '{0, 0};
    longint first_accept_edge = -1;
    longint last_accept_edge = -1;
    longint traffic_start_edge = 0;

    // Bubbles
    longint bubble_start [2] = '{0, 0};
    int bubble_length [2] = '{0, 0};
    string bubble_cause [2];
    int bubble_record [2];
    int bubble_beat [2];
    int bubble_count = 0;
    int bubble_cycles = 0;
    int bubble_reports = 0;
    bit count_refusals = 0;
    int refusals = 0;
    longint first_refusal_edge = -1;

    // Control between the scenario and the processes
    bit traffic_go = 0;
    bit core_reset_active = 0;
    bit start_hold = 0;
    bit lane_hold [2] = '{0, 0};
    int held_record = -1;
    bit node_hold = 0;
    bit software_pause = 0;
    bit poll_enabled = 0;
    bit arm_enabled = 0;
    bit poll_parked = 0;
    bit arm_parked = 0;
    bit arm_idle = 0;
    int irq_wakeups = 0;
    int builds_done = 0;
    longint last_progress_edge = 0;

    // Node port history for bubble causes
    logic [63:0] ready_history = '1;
    logic [63:0] beat_history = '0;
    int lines_total = 0;

    // Reset tracking
    bit core_reset_sampled = 0;
    bit reset_done_once = 0;
    longint axi_reset_edge = -1;
    longint axi_release_edge = -1;

    // Stale builds after a register-block reset
    bit stale_watch = 0;
    longint stale_clear_edge = -1;
    int stale_ones_seen = 0;

    function automatic logic [11:0] slot_address(int tag, int field);
        return 12'h100 + 12'(32 * tag) + 12'(4 * field);
    endfunction

    function automatic bit is_dropped(int record);
        return (rec_flags[record] & DROPPED) != 0;
    endfunction

    function automatic logic [31:0] descriptor_word(int record, int field);
        return words[rec_word[record] + 1 + field];
    endfunction

    function automatic string record_name(int record);
        return $sformatf("record %0d (lane %0d tag %0d, %0d triangles)", record, rec_lane[record], rec_tag[record],
                         rec_size[record]);
    endfunction

    // Parse the case words into records
    function automatic int parse_records(int first_record, int position, int total);
        for (int record = first_record; record < first_record + total; record++) begin
            logic [31:0] head;
            if (record >= RECORD_LIMIT || position + 8 >= WORD_LIMIT) begin
                fail("case file holds more records than the testbench can keep");
                return position;
            end
            head = words[position];
            if ($isunknown(head)) begin
                fail($sformatf("case file ends inside record %0d", record));
                return position;
            end
            rec_word[record] = position;
            rec_lane[record] = head[31:24];
            rec_tag[record] = head[23:16];
            rec_flags[record] = head[15:0];
            rec_size[record] = words[position + 7];
            rec_triangles[record] = position + 8;
            position += 8 + 10 * rec_size[record];
            rec_errors[record] = words[position];
            rec_nodes[record] = words[position + 1];
            rec_line_total[record] = words[position + 2];
            rec_lines[record] = position + 3;
            position += 3 + 17 * rec_line_total[record];

            // Clear progress explicitly, since gate-level runs start the testbench's variables at random
            rec_started[record] = 0;
            rec_sent[record] = 0;
            rec_armed[record] = 0;
            rec_prewritten[record] = 0;
            rec_done[record] = 0;
            rec_stale[record] = 0;
            rec_active[record] = 0;
            rec_received[record] = 0;
            rec_sends[record] = 0;
            rec_start_edge[record] = 0;
            rec_end_edge[record] = 0;
            rec_cost[record] = 0;
            rec_starved[record] = 0;
            rec_partner[record] = -1;
            if (rec_lane[record] > 1 || rec_tag[record] > 7 || rec_size[record] < 1 || rec_size[record] > 256
                || rec_line_total[record] > LINE_LIMIT) begin
                fail($sformatf("case record %0d is malformed", record));
            end
        end
        return position;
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
        record_count = words[1];
        word_count = parse_records(0, 2, record_count);
        note($sformatf("loaded %0d records from %s", record_count, path));
    endtask

    // Tag ordering rules
    function automatic bit is_finished(int record);
        if (is_dropped(record)) begin
            return rec_sent[record];
        end
        return rec_done[record] || rec_stale[record];
    endfunction

    function automatic bit earlier_started(int record, int ignore = -1);
        for (int other = 0; other < record; other++) begin
            if (other != ignore && rec_tag[other] == rec_tag[record] && !rec_started[other] && !rec_sent[other]) begin
                return 0;
            end
        end
        return 1;
    endfunction

    function automatic bit earlier_finished(int record, int ignore = -1);
        for (int other = 0; other < record; other++) begin
            if (other != ignore && rec_tag[other] == rec_tag[record] && !is_finished(other)) begin
                return 0;
            end
        end
        return 1;
    endfunction

    function automatic bit can_start_alone(int record, int ignore);
        if ((rec_flags[record] & ARM) != 0 && !rec_armed[record]) begin
            return 0;
        end
        if (!earlier_started(record, ignore)) begin
            return 0;
        end
        if (!is_dropped(record) && !earlier_finished(record, ignore)) begin
            return 0;
        end
        return 1;
    endfunction

    // A same-cycle pair on one lane runs as lane 0 record first, once its partner could start
    // The partner is checked without recursion, because the simulator used by sign-off
    // cannot compile a recursive function.
    function automatic bit can_start(int record, int ignore = -1);
        int partner;
        partner = rec_partner[record];
        if (partner >= 0) begin
            if (!can_start_alone(partner, -1)) begin
                return 0;
            end
            return can_start_alone(record, partner);
        end
        return can_start_alone(record, ignore);
    endfunction

    function automatic bit is_follower(int record);
        return record > 0 && (rec_flags[record] & (SAME_CYCLE | ONE_APART)) != 0
               && rec_lane[record - 1] != rec_lane[record];
    endfunction

    // Expected lines
    function automatic void register_lines(int record);
        for (int line = 0; line < rec_line_total[record]; line++) begin
            logic [31:0] address;
            int key;
            address = words[rec_lines[record] + 17 * line];
            key = record * LINE_LIMIT + line;
            if (line_owner.exists(address)) begin
                fail($sformatf("expected lines of record %0d and record %0d share address %08h",
                               line_owner[address] / LINE_LIMIT, record, address));
            end
            line_owner[address] = key;
            line_seen[key] = 0;
        end
        rec_received[record] = 0;
        rec_active[record] = 1;
    endfunction

    function automatic void release_lines(int record);
        for (int line = 0; line < rec_line_total[record]; line++) begin
            logic [31:0] address;
            address = words[rec_lines[record] + 17 * line];
            if (line_owner.exists(address) && line_owner[address] / LINE_LIMIT == record) begin
                line_owner.delete(address);
            end
        end
        rec_active[record] = 0;
    endfunction

    function automatic bit stale_outstanding();
        for (int record = 0; record < record_count; record++) begin
            if (rec_stale[record] && rec_active[record]) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic void check_line(logic [31:0] address, logic [511:0] data);
        int key;
        int record;
        int line;
        int position;
        lines_total++;
        last_progress_edge = cycle;
        if ($isunknown(address) || $isunknown(data)) begin
            fail($sformatf("line with unknown bits at %08h", address));
            return;
        end
        if (address[5:0] != 0) begin
            fail($sformatf("line address %08h is not 64-byte aligned", address));
        end
        if (!line_owner.exists(address)) begin
            fail($sformatf("line written to %08h, which no build in flight owns", address));
            return;
        end
        key = line_owner[address];
        record = key / LINE_LIMIT;
        line = key % LINE_LIMIT;
        if (line_seen[key]) begin
            fail($sformatf("line %0d of record %0d written twice at %08h", line, record, address));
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
        if (rec_stale[record] && rec_received[record] == rec_line_total[record]) begin
            note($sformatf("stale %s finished writing its %0d lines", record_name(record), rec_line_total[record]));
            release_lines(record);
            if (!stale_outstanding()) begin
                stale_clear_edge = cycle;
            end
        end
    endfunction

    // Error expectations
    function automatic void expect_error(int record, int error_bit);
        pending_record.push_back(record);
        pending_bit.push_back(error_bit);
        pending_edge.push_back(cycle);
        pending_optional.push_back(0);
    endfunction

    function automatic void forget_errors(int record, bit optional);
        for (int index = pending_record.size() - 1; index >= 0; index--) begin
            if (pending_record[index] == record) begin
                if (optional) begin
                    pending_optional[index] = 1;
                end else begin
                    pending_record.delete(index);
                    pending_bit.delete(index);
                    pending_edge.delete(index);
                    pending_optional.delete(index);
                end
            end
        end
    endfunction

    // Record start and end on the triangle port
    function automatic void record_started(int record, int lane);
        rec_started[record] = 1;
        rec_sends[record]++;
        rec_start_edge[record] = cycle;
        rec_cost[record] = 1;
        rec_starved[record] = 0;
        if (!is_dropped(record)) begin
            register_lines(record);
        end
        if ((rec_errors[record] & NOT_ARMED) != 0) begin
            expect_error(record, NOT_ARMED);
        end
        if ((rec_errors[record] & CLAIMED) != 0) begin
            expect_error(record, CLAIMED);
        end
        begin
            string remark;
            remark = "";
            if (is_dropped(record)) begin
                remark = ", dropped";
            end
            if (rec_sends[record] > 1) begin
                remark = {remark, ", sent again"};
            end
            note($sformatf("lane %0d starts %s%s", lane, record_name(record), remark));
        end
    endfunction

    function automatic void record_sent(int record);
        rec_sent[record] = 1;
        rec_end_edge[record] = cycle;
    endfunction

    // Lane state after a triangle edge
    function automatic void sample_lane(int lane);
        int record;
        bit accepted;
        record = lane_record[lane];
        accepted = tri_valid[lane] === 1 && tri_ready[lane] === 1;

        if (accepted && record >= 0 && lane_beat[lane] == 0) begin
            lane_cost_record[lane] = record;
        end
        if (count_refusals && tri_valid[lane] === 1 && tri_ready[lane] !== 1) begin
            if (refusals == 0) begin
                first_refusal_edge = cycle;
            end
            refusals++;
        end

        // Charge each cycle that the lane was busy or not ready to the chunk it follows
        if (lane_cost_record[lane] >= 0 && (tri_valid[lane] === 1 || tri_ready[lane] !== 1)) begin
            rec_cost[lane_cost_record[lane]]++;
        end else if (lane_cost_record[lane] >= 0) begin
            rec_starved[lane_cost_record[lane]] = 1;
        end

        if (accepted) begin
            last_progress_edge = cycle;
            if (record < 0) begin
                fail($sformatf("lane %0d took a triangle that the testbench did not present", lane));
                return;
            end
            if (lane_beat[lane] == 0) begin
                if (lane_plan_edge[lane] != 0 && lane_plan_edge[lane] != cycle) begin
                    fail($sformatf("lane %0d took the first triangle of record %0d at edge %0d, planned for %0d",
                                   lane, record, cycle, lane_plan_edge[lane]));
                end
                lane_plan_edge[lane] = 0;
                record_started(record, lane);
            end
            lane_beat[lane]++;
            lane_accepted[lane]++;
            if (first_accept_edge < 0) begin
                first_accept_edge = cycle;
            end
            last_accept_edge = cycle;
            if (lane_beat[lane] == 256 && (rec_errors[record] & OVERLENGTH) != 0) begin
                expect_error(record, OVERLENGTH);
            end
            if (lane_beat[lane] == rec_size[record]) begin
                record_sent(record);
                lane_record[lane] = -1;
                lane_beat[lane] = 0;
                if (lane_queue[lane].size() == 0) begin
                    lane_cost_record[lane] = -1;
                end
            end
        end else if (record >= 0 && lane_beat[lane] == 0 && lane_plan_edge[lane] == cycle) begin
            fail($sformatf("lane %0d did not take the first triangle of record %0d at the planned edge", lane,
                           record));
            lane_plan_edge[lane] = 0;
        end

        // bubbles inside a chunk
        if (!accepted && record >= 0 && lane_beat[lane] > 0 && tri_valid[lane] === 1) begin
            if (bubble_length[lane] == 0) begin
                bubble_start[lane] = cycle;
                bubble_cause[lane] = bubble_reason();
                bubble_record[lane] = record;
                bubble_beat[lane] = lane_beat[lane];
            end
            bubble_length[lane]++;
        end else if (bubble_length[lane] > 0) begin
            report_bubble(lane);
        end
    endfunction

    function automatic string bubble_reason();
        int low;
        int beats;
        low = $countones(~ready_history);
        beats = $countones(beat_history);
        if (!rst_n || core_reset_active) begin
            return "core reset";
        end
        if (axi_reset_edge >= 0 || !s_axi_aresetn) begin
            return "register-block reset";
        end
        if (low > 0) begin
            return $sformatf("node port held off (node_ready low %0d of the last 64 cycles, %0d lines taken)", low,
                             beats);
        end
        return $sformatf("node port not held off (%0d lines taken in the last 64 cycles)", beats);
    endfunction

    function automatic void report_bubble(int lane);
        bubble_count++;
        bubble_cycles += bubble_length[lane];
        if (bubble_reports < 200 && !finished) begin
            $display("[%0d] BUBBLE lane %0d record %0d after triangle %0d: tri%0d_ready low for %0d cycles, %s",
                     bubble_start[lane], lane, bubble_record[lane], bubble_beat[lane], lane, bubble_length[lane],
                     bubble_cause[lane]);
        end
        bubble_reports++;
        if (bubbles_are_errors) begin
            fail($sformatf("bubble in lane %0d at edge %0d: %s", lane, bubble_start[lane], bubble_cause[lane]));
        end
        bubble_length[lane] = 0;
    endfunction

    // Choose the records that start in the next cycle
    function automatic void schedule_starts();
        if (!traffic_go || core_reset_active || start_hold) begin
            return;
        end
        for (int lane = 0; lane < 2; lane++) begin
            int record;
            int partner;
            int other;
            if (lane_record[lane] >= 0 || lane_queue[lane].size() == 0 || lane_hold[lane]) begin
                continue;
            end
            record = lane_queue[lane][0];
            if (record == held_record) begin
                continue;
            end
            if (is_follower(record)) begin
                continue;
            end
            partner = record + 1;
            other = 1 - lane;
            if (partner < record_count && is_follower(partner) && rec_lane[partner] == other) begin
                // paired start, both lanes idle and ready
                if (lane_record[other] >= 0 || lane_queue[other].size() == 0 || lane_queue[other][0] != partner
                    || lane_hold[other]) begin
                    continue;
                end
                if (!can_start(record) || !can_start(partner, record)) begin
                    continue;
                end
                if (tri_ready[lane] !== 1 || tri_ready[other] !== 1) begin
                    continue;
                end
                void'(lane_queue[lane].pop_front());
                void'(lane_queue[other].pop_front());
                lane_record[lane] = record;
                lane_beat[lane] = 0;
                lane_present_edge[lane] = cycle + 1;
                lane_plan_edge[lane] = cycle + 1;
                lane_record[other] = partner;
                lane_beat[other] = 0;
                if ((rec_flags[partner] & SAME_CYCLE) != 0) begin
                    lane_present_edge[other] = cycle + 1;
                    lane_plan_edge[other] = cycle + 1;
                    note($sformatf("records %0d and %0d present their first triangles in the same cycle", record,
                                   partner));
                end else begin
                    lane_present_edge[other] = cycle + 2;
                    lane_plan_edge[other] = cycle + 2;
                    note($sformatf("record %0d presents its first triangle one cycle after record %0d", partner,
                                   record));
                end
                continue;
            end
            if (can_start(record)) begin
                void'(lane_queue[lane].pop_front());
                lane_record[lane] = record;
                lane_beat[lane] = 0;
                lane_present_edge[lane] = cycle + 1;
                lane_plan_edge[lane] = 0;
            end
        end
    endfunction

    function automatic void drive_lane(int lane);
        int record;
        int position;
        record = lane_record[lane];
        if (core_reset_active || record < 0 || cycle + 1 < lane_present_edge[lane]) begin
            tri_valid[lane] = 0;
            tri_last[lane] = 0;
            tri_tag[lane] = 0;
            tri_id[lane] = 0;
            tri_data[lane] = '0;
            return;
        end
        position = rec_triangles[record] + 10 * lane_beat[lane];
        tri_valid[lane] = 1;
        tri_tag[lane] = 3'(rec_tag[record]);

        // Only the first triangle's tag counts, so the later ones may carry any tag
        if (scramble_tags && lane_beat[lane] > 0) begin
            tri_tag[lane] = 3'($urandom_range(7));
        end
        tri_id[lane] = words[position];
        for (int word = 0; word < 9; word++) begin
            tri_data[lane][32 * word +: 32] = words[position + 1 + word];
        end
        tri_last[lane] = lane_beat[lane] == rec_size[record] - 1 && (rec_flags[record] & NO_LAST) == 0;
    endfunction

    // Clocks from time, s_axi_aclk rising with every other clk edge
    initial begin
        real half;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        half = period_ns / 2.0;
        forever begin
            #(half);
            cycle = cycle + 1;
            clk = 1;
            s_axi_aclk = 1;
            #(half);
            clk = 0;
            #(half);
            cycle = cycle + 1;
            clk = 1;
            s_axi_aclk = 0;
            #(half);
            clk = 0;
        end
    end

    // Triangle lanes
    initial begin
        for (int lane = 0; lane < 2; lane++) begin
            tri_valid[lane] = 0;
            tri_last[lane] = 0;
            tri_tag[lane] = 0;
            tri_id[lane] = 0;
            tri_data[lane] = '0;
        end
        forever begin
            @(posedge clk);
            for (int lane = 0; lane < 2; lane++) begin
                sample_lane(lane);
            end
            #(drive_delay);
            schedule_starts();
            for (int lane = 0; lane < 2; lane++) begin
                drive_lane(lane);
            end
        end
    end

    // Node port monitor and node_ready
    initial begin
        bit stalled;
        logic [31:0] stalled_address;
        logic [511:0] stalled_data;
        int stretch;
        stalled = 0;
        stretch = 0;
        forever begin
            @(posedge clk);
            if (reset_done_once && !core_reset_sampled) begin
                if ($isunknown(node_valid)) begin
                    fail("node_valid is unknown");
                end
                if (stalled && (node_valid !== 1 || node_addr !== stalled_address || node_data !== stalled_data)) begin
                    fail("node_valid, node_addr or node_data changed while node_ready was low");
                end
            end
            ready_history = {ready_history[62:0], node_ready};
            beat_history = {beat_history[62:0], node_valid === 1 && node_ready === 1};
            // Judge no beat before the first reset has acted, because the
            // outputs then still show the power-up state.
            if (reset_done_once && node_valid === 1 && node_ready === 1) begin
                check_line(node_addr, node_data);
            end
            stalled = node_valid === 1 && node_ready !== 1;
            stalled_address = node_addr;
            stalled_data = node_data;

            #(drive_delay);
            case (node_mode)
                NODE_RANDOM: begin
                    if (stretch > 0) begin
                        stretch--;
                        node_ready = 0;
                    end else if (traffic_go && $urandom_range(999) < 4) begin
                        stretch = $urandom_range(300, 20);
                        node_ready = 0;
                    end else begin
                        node_ready = !node_hold && $urandom_range(99) < 70;
                    end
                end
                NODE_PERIODIC: begin
                    node_ready = !node_hold && !(traffic_go && (cycle - traffic_start_edge) % 1200 >= 800);
                end
                default: begin
                    node_ready = !node_hold;
                end
            endcase
        end
    end

    // Core outputs during resets
    initial begin
        forever begin
            @(posedge clk);
            if (core_reset_sampled) begin
                if (tri_ready[0] !== 0 || tri_ready[1] !== 0 || node_valid !== 0) begin
                    fail($sformatf("core outputs not low in core reset: tri0_ready %b tri1_ready %b node_valid %b",
                                   tri_ready[0], tri_ready[1], node_valid));
                end
            end else if (reset_done_once && $isunknown({tri_ready[0], tri_ready[1]})) begin
                fail("tri0_ready or tri1_ready is unknown");
            end
            if (axi_reset_edge >= 0 && cycle >= axi_reset_edge + 3) begin
                if (tri_ready[0] !== 0 || tri_ready[1] !== 0) begin
                    fail($sformatf("tri ready high in register-block reset: tri0_ready %b tri1_ready %b", tri_ready[0],
                                   tri_ready[1]));
                end
            end
            core_reset_sampled = !rst_n;

            // register-block reset as the aclk edges sample it
            if (cycle % 2 == 1) begin
                if (!s_axi_aresetn && axi_reset_edge < 0) begin
                    axi_reset_edge = cycle;
                end else if (s_axi_aresetn && axi_reset_edge >= 0) begin
                    axi_reset_edge = -1;
                    axi_release_edge = cycle;
                end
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
                fail($sformatf("watchdog: no triangle or line for %0d cycles", progress_limit));
                dump_state();
                finish_run();
            end
            if (error_count + axi.errors > 20) begin
                note("stopping after 20 errors");
                finish_run();
            end
        end
    end

    function automatic void dump_state();
        for (int lane = 0; lane < 2; lane++) begin
            note($sformatf("lane %0d: record %0d triangle %0d, %0d queued, tri%0d_ready %b", lane, lane_record[lane],
                           lane_beat[lane], lane_queue[lane].size(), lane, tri_ready[lane]));
        end
        for (int record = 0; record < record_count; record++) begin
            if (rec_started[record] && !is_finished(record) || rec_active[record]) begin
                note($sformatf("%s: %0d of %0d lines, done %b stale %b", record_name(record), rec_received[record],
                               rec_line_total[record], rec_done[record], rec_stale[record]));
            end else if (!rec_started[record] && !rec_sent[record]) begin
                note($sformatf("%s waits: armed %b", record_name(record), rec_armed[record]));
            end
        end
        for (int index = 0; index < pending_record.size(); index++) begin
            note($sformatf("error bit %0d of record %0d not yet seen", pending_bit[index], pending_record[index]));
        end
        note($sformatf("node_valid %b node_ready %b, %0d lines taken", node_valid, node_ready, lines_total));
    endfunction

    // Software: descriptors and arming
    task automatic write_descriptor(int record, int tag);
        for (int field = ORIGIN_X; field <= PRIM_BASE; field++) begin
            if (field != EXTENT) begin
                axi.write(slot_address(tag, field), descriptor_word(record, field));
            end
        end
    endtask

    task automatic arm_record(int record);
        if (!rec_prewritten[record]) begin
            write_descriptor(record, rec_tag[record]);
            rec_prewritten[record] = 1;
        end
        axi.write(slot_address(rec_tag[record], EXTENT), descriptor_word(record, EXTENT) | ARMED);
        rec_armed[record] = 1;
        note($sformatf("armed tag %0d for record %0d", rec_tag[record], record));
    endtask

    initial begin
        wait (arm_enabled);
        forever begin
            bit acted;
            if (software_pause) begin
                arm_parked = 1;
                wait (!software_pause);
                arm_parked = 0;
            end
            acted = 0;
            for (int record = 0; record < record_count; record++) begin
                if ((rec_flags[record] & ARM) == 0 || rec_armed[record] || rec_started[record]) begin
                    continue;
                end
                if (earlier_finished(record)) begin
                    arm_record(record);
                    acted = 1;
                    break;
                end
                // Copies are taken when a chunk starts, so the next descriptor may be written early
                if (prewrite_enabled && !rec_prewritten[record] && earlier_started(record)) begin
                    write_descriptor(record, rec_tag[record]);
                    rec_prewritten[record] = 1;
                    acted = 1;
                    break;
                end
            end
            arm_idle = !acted;
            if (!acted) begin
                @(posedge s_axi_aclk);
            end
        end
    end

    // Software: done and error flags
    function automatic int active_build(int tag);
        int found;
        found = -1;
        for (int record = 0; record < record_count; record++) begin
            if (rec_tag[record] == tag && !is_dropped(record) && rec_started[record] && !rec_done[record]
                && !rec_stale[record]) begin
                if (found >= 0) begin
                    fail($sformatf("records %0d and %0d build on tag %0d together", found, record, tag));
                end
                found = record;
            end
        end
        return found;
    endfunction

    function automatic void complete_build(int record, int count);
        rec_done[record] = 1;
        builds_done++;
        release_lines(record);
        note($sformatf("done: %s, %0d nodes, %0d lines", record_name(record), count, rec_line_total[record]));
    endfunction

    task automatic handle_done(logic [31:0] flags);
        logic [31:0] count;
        if (flags[31:8] != 0) begin
            fail($sformatf("DONE reads %08h, bits above 7 set", flags));
        end

        // Clear first, because a re-armed tag may finish its next build before the counts are read
        axi.write(DONE_ADDRESS, flags);
        for (int tag = 0; tag < 8; tag++) begin
            int record;
            if (!flags[tag]) begin
                continue;
            end
            record = active_build(tag);
            if (record < 0) begin
                fail($sformatf("DONE set for tag %0d with no build of that tag in flight", tag));
                continue;
            end
            if (rec_received[record] != rec_line_total[record]) begin
                fail($sformatf("DONE set for %s after %0d of %0d lines", record_name(record), rec_received[record],
                               rec_line_total[record]));
            end
            axi.read(slot_address(tag, COUNT), count);
            if (count[8:0] != 9'(rec_nodes[record])) begin
                fail($sformatf("COUNT of tag %0d reads %0d, expected %0d for record %0d", tag, count[8:0],
                               rec_nodes[record], record));
            end
            complete_build(record, count[8:0]);
        end
    endtask

    task automatic handle_errors(logic [31:0] flags, longint returned);
        if (flags[31:24] != 0) begin
            fail($sformatf("ERROR reads %08h, bits above 23 set", flags));
        end
        axi.write(ERROR_ADDRESS, flags);
        for (int tag = 0; tag < 8; tag++) begin
            for (int error_bit = 0; error_bit < 3; error_bit++) begin
                bit matched;
                if (!flags[3 * tag + error_bit]) begin
                    continue;
                end
                matched = 0;
                for (int index = pending_record.size() - 1; index >= 0; index--) begin
                    if (rec_tag[pending_record[index]] == tag && pending_bit[index] == (1 << error_bit)
                        && pending_edge[index] < returned) begin
                        note($sformatf("error bit %0d of tag %0d from record %0d", error_bit, tag,
                                       pending_record[index]));
                        matched_record.push_back(pending_record[index]);
                        matched_bit.push_back(pending_bit[index]);
                        matched_edge.push_back(returned);
                        pending_record.delete(index);
                        pending_bit.delete(index);
                        pending_edge.delete(index);
                        pending_optional.delete(index);
                        matched = 1;
                    end
                end
                // A chunk matched by an earlier read may have raised its event only after that read
                for (int index = matched_record.size() - 1; index >= 0 && !matched; index--) begin
                    if (rec_tag[matched_record[index]] == tag && matched_bit[index] == (1 << error_bit)
                        && returned - matched_edge[index] < 4000) begin
                        matched_record.delete(index);
                        matched_bit.delete(index);
                        matched_edge.delete(index);
                        matched = 1;
                    end
                end
                if (!matched) begin
                    fail($sformatf("ERROR bit %0d of tag %0d set, but no chunk was expected to raise it", error_bit,
                                   tag));
                end
            end
        end
    endtask

    task automatic poll_once(bit clear_interrupt);
        logic [31:0] value;
        if (clear_interrupt) begin
            axi.write(IRQ_STATUS_ADDRESS, 32'h3);
        end
        axi.read(DONE_ADDRESS, value);
        if (value != 0) begin
            handle_done(value);
        end
        axi.read(ERROR_ADDRESS, value);
        if (value != 0) begin
            handle_errors(value, cycle);
        end
        for (int index = 0; index < pending_record.size(); index++) begin
            if (!pending_optional[index] && cycle - pending_edge[index] > 5000) begin
                fail($sformatf("error bit %0d of record %0d not raised 5000 cycles after its chunk",
                               pending_bit[index], pending_record[index]));
                pending_optional[index] = 1;
            end
        end
    endtask

    initial begin
        wait (poll_enabled);
        forever begin
            int waited;
            bit woken;
            waited = 0;
            while (irq !== 1 && waited < 32 && !software_pause) begin
                @(posedge s_axi_aclk);
                waited++;
            end
            if (software_pause) begin
                poll_parked = 1;
                wait (!software_pause);
                poll_parked = 0;
                continue;
            end
            woken = irq === 1;
            if (woken) begin
                irq_wakeups++;
            end
            poll_once(woken);
        end
    end

    task automatic pause_software();
        software_pause = 1;
        wait ((poll_parked || !poll_enabled) && (arm_parked || !arm_enabled));
    endtask

    task automatic resume_software();
        software_pause = 0;
    endtask

    // STALE_BUSY while stale builds write
    initial begin
        forever begin
            logic [31:0] value;
            longint issued;
            bit busy_before;
            wait (stale_watch);
            repeat (8) @(posedge s_axi_aclk);
            issued = cycle;
            busy_before = stale_outstanding();
            axi.read(STATUS_ADDRESS, value);
            if (busy_before && stale_outstanding() && axi_release_edge >= 0 && issued >= axi_release_edge + 8) begin
                if ((value & STALE_BUSY) == 0) begin
                    fail("STATUS.STALE_BUSY reads 0 while a stale build is still writing");
                end else begin
                    stale_ones_seen++;
                end
            end
            if (!busy_before && !stale_outstanding() && stale_clear_edge >= 0 && issued >= stale_clear_edge + 40) begin
                if ((value & STALE_BUSY) != 0) begin
                    fail("STATUS.STALE_BUSY reads 1 after every stale build finished writing");
                end
                stale_watch = 0;
            end
        end
    end

    // Resets
    task automatic reset_both();
        rst_n = 0;
        s_axi_aresetn = 0;
        repeat (16) @(posedge clk);
        wait (cycle % 2 == 1);
        #(control_delay);
        rst_n = 1;
        s_axi_aresetn = 1;
        repeat (4) @(posedge clk);
        reset_done_once = 1;
        note("both resets released");

        // A build with one lane never raises tri1_ready
        for (int waited = 0; waited < 64 && !(tri_ready[0] === 1 && tri_ready[1] === 1); waited++) begin
            @(posedge clk);
        end
        if (tri_ready[0] !== 1) begin
            fail("tri0_ready did not rise within 64 cycles of reset");
        end
        lanes_present = tri_ready[1] === 1 ? 2 : 1;
        if (lanes_present == 1) begin
            note("tri1_ready stays low: one lane, so every chunk goes to lane 0");
        end
    endtask

    // Put every record on lane 0, the lane 0 record of a same-cycle pair first
    function automatic void merge_lanes(int first);
        for (int record = first; record < record_count; record++) begin
            if (record + 1 < record_count && is_follower(record + 1) && (rec_flags[record + 1] & SAME_CYCLE) != 0
                && rec_lane[record + 1] == 0) begin
                rec_partner[record + 1] = record;
            end
        end
        for (int record = first; record < record_count; record++) begin
            rec_lane[record] = 0;
        end
    endfunction

    // Traffic from the case file
    task automatic start_traffic();
        axi.write(IRQ_ENABLE_ADDRESS, 32'h3);
        if (lanes_present == 1) begin
            merge_lanes(0);
            for (int record = 0; record < record_count; record++) begin
                if (record + 1 < record_count && rec_partner[record + 1] == record) begin
                    lane_queue[0].push_back(record + 1);
                    lane_queue[0].push_back(record);
                    record++;
                end else begin
                    lane_queue[0].push_back(record);
                end
            end
        end else begin
            for (int record = 0; record < record_count; record++) begin
                lane_queue[rec_lane[record]].push_back(record);
            end
        end
        arm_enabled = 1;
        wait (arm_idle);
        poll_enabled = 1;
        @(posedge clk);
        traffic_start_edge = cycle;
        last_progress_edge = cycle;
        traffic_go = 1;
        note("traffic starts");
    endtask

    function automatic bit traffic_finished();
        for (int lane = 0; lane < 2; lane++) begin
            if (lane_record[lane] >= 0 || lane_queue[lane].size() != 0) begin
                return 0;
            end
        end
        for (int record = 0; record < record_count; record++) begin
            if (!is_finished(record) || rec_active[record]) begin
                return 0;
            end
        end
        return 1;
    endfunction

    task automatic wait_traffic();
        while (!traffic_finished()) begin
            @(posedge clk);
        end
        note("every record is sent and every build reported");
    endtask

    task automatic finish_traffic();
        logic [31:0] value;
        wait_traffic();
        repeat (300) @(posedge clk);
        pause_software();
        poll_once(1);
        for (int index = 0; index < pending_record.size(); index++) begin
            if (!pending_optional[index]) begin
                fail($sformatf("error bit %0d of record %0d was never raised", pending_bit[index],
                               pending_record[index]));
            end
        end
        axi.read(DONE_ADDRESS, value);
        if (value != 0) begin
            fail($sformatf("DONE reads %08h after every build was reported", value));
        end
        axi.read(STATUS_ADDRESS, value);
        if ((value & STALE_BUSY) != 0) begin
            fail("STATUS.STALE_BUSY is set with no build in flight");
        end
        if (builds_done > 0 && irq_wakeups == 0) begin
            fail("irq never rose although builds were reported done");
        end
        traffic_go = 0;
        report_traffic();
    endtask

    function automatic void report_traffic();
        longint window;
        int total;
        total = lane_accepted[0] + lane_accepted[1];
        window = last_accept_edge - first_accept_edge + 1;
        note($sformatf("%0d triangles (%0d and %0d), %0d lines, %0d builds reported, %0d bubbles in %0d cycles",
                       total, lane_accepted[0], lane_accepted[1], lines_total, builds_done, bubble_count,
                       bubble_cycles));
        if (total > 0) begin
            note($sformatf("traffic window edges %0d to %0d, %0d triangles per 1000 cycles", first_accept_edge,
                           last_accept_edge, total * 1000 / window));
        end
    endfunction

    // workload: sustained rate of full chunks
    task automatic run_workload();
        longint window;
        int rate;
        start_traffic();
        finish_traffic();
        window = last_accept_edge - first_accept_edge + 1;
        rate = int'((lane_accepted[0] + lane_accepted[1]) * 1000 / window);
        $display("FIGURE traffic_start_ns %0d", int'(first_accept_edge * period_ns));
        $display("FIGURE traffic_end_ns %0d", int'(last_accept_edge * period_ns));
        $display("FIGURE triangles_per_kcycle %0d", rate);
        if (lanes_present == 1) begin
            note("one lane: the two-lane figure of 1900 cannot be reached, and 950 is required of the one lane");
        end
        if (rate < 950 * lanes_present) begin
            fail($sformatf("sustained rate %0d triangles per 1000 cycles is below %0d", rate, 950 * lanes_present));
        end
    endtask

    // mixed: rate for each chunk length
    function automatic int copy_record(int source, int lane, int tag, logic [31:0] node_base,
                                       logic [31:0] prim_base);
        int record;
        int position;
        int length;

        // Lines depend on the bases only through their addresses
        record = record_count;
        record_count++;
        position = word_count;
        length = rec_lines[source] + 17 * rec_line_total[source] - rec_word[source];
        for (int word = 0; word < length; word++) begin
            words[position + word] = words[rec_word[source] + word];
        end
        words[position] = {8'(lane), 8'(tag), 16'(ARM)};
        words[position + 1 + NODE_BASE] = node_base;
        words[position + 1 + PRIM_BASE] = prim_base;
        void'(parse_records(record, position, 1));
        for (int line = 0; line < rec_line_total[record]; line++) begin
            if (line < rec_nodes[record]) begin
                words[rec_lines[record] + 17 * line] = node_base + 64 * line;
            end else begin
                words[rec_lines[record] + 17 * line] = prim_base + 64 * (line - rec_nodes[record]);
            end
        end
        word_count = position + length;
        return record;
    endfunction

    task automatic send_copies(int length, int count, bit prearm, inout int built, output real rate);
        int copies [2][$];
        int samples;

        if (prearm) begin
            start_hold = 1;
        end
        for (int lane = 0; lane < lanes_present; lane++) begin
            int source;
            source = -1;
            for (int record = 0; record < record_count && source < 0; record++) begin
                if (rec_size[record] == length && !is_dropped(record)
                    && (rec_lane[record] == lane || lanes_present == 1)) begin
                    source = record;
                end
            end
            if (source < 0) begin
                continue;
            end
            for (int copy = 0; copy < count; copy++) begin
                int record;
                record = copy_record(source, lane, lanes_present == 1 ? copy % 8 : 4 * lane + copy % 4,
                                     32'h4000_0000 + 32'h4000 * built, 32'h6000_0000 + 32'h400 * built);
                built++;
                copies[lane].push_back(record);
                lane_queue[lane].push_back(record);
            end
        end

        // Arm what can be armed before either lane starts
        if (prearm) begin
            arm_idle = 0;
            wait (arm_idle);
            start_hold = 0;
        end
        last_progress_edge = cycle;
        wait_traffic();

        // Two buffers repeat every two chunks, so average an even number of gaps in which no cycle waited
        // for software
        rate = 0;
        samples = 0;
        for (int lane = 0; lane < 2; lane++) begin
            longint triangles;
            longint cost;
            int steady;
            triangles = 0;
            cost = 0;
            steady = 0;
            while (steady + 1 < copies[lane].size() && !rec_starved[copies[lane][steady]]) begin
                steady++;
            end
            steady -= steady % 2;
            for (int copy = 0; copy < steady; copy++) begin
                triangles += rec_size[copies[lane][copy]];
                cost += rec_cost[copies[lane][copy]];
            end
            samples += steady;
            if (cost > 0) begin
                rate += 1000.0 * triangles / cost;
            end
        end
        if (prearm) begin
            if (samples == 0) begin
                fail($sformatf("no steady back-to-back chunks of %0d triangles to measure", length));
            end
            note($sformatf("rate of %0d-triangle chunks from %0d steady gaps", length, samples));
        end
    endtask

    task automatic run_mixed();
        int lengths [$];
        int rates [$];
        int built;
        real rate;

        // Mixed order from the case file
        start_traffic();
        wait_traffic();
        for (int record = 0; record < record_count; record++) begin
            bit known;
            known = 0;
            foreach (lengths[index]) begin
                if (lengths[index] == rec_size[record]) begin
                    known = 1;
                end
            end
            if (!known && !is_dropped(record)) begin
                lengths.push_back(rec_size[record]);
            end
        end
        lengths.sort();

        // Copies of each length as software arms them, then pre-armed for the steady rate
        built = 0;
        foreach (lengths[index]) begin
            note($sformatf("chunks of %0d triangles as software arms them", lengths[index]));
            send_copies(lengths[index], 6, 0, built, rate);
        end
        foreach (lengths[index]) begin
            note($sformatf("back-to-back chunks of %0d triangles", lengths[index]));
            send_copies(lengths[index], 8, 1, built, rate);
            rates.push_back(int'(rate));
        end
        finish_traffic();
        foreach (lengths[index]) begin
            $display("RATE length=%0d triangles_per_kcycle=%0d", lengths[index], rates[index]);
        end
    endtask

    // tags: the case file, then a flood of dropped one-triangle chunks
    task automatic run_tags();
        int id;
        int flood [2][$];
        start_traffic();
        wait_traffic();

        // Dropped chunks are taken at full rate, so their error events must never back up
        note($sformatf("one-triangle chunks on unarmed tags every cycle, on %0d lanes", lanes_present));
        start_hold = 1;
        id = 32'h7000_0000;
        for (int chunk = 0; chunk < 64; chunk++) begin
            for (int lane = 0; lane < lanes_present; lane++) begin
                flood[lane].push_back(add_small_record(lane, 6 + lane, 1, NOT_ARMED, 32'h0, 32'h0, id));
                id++;
            end
        end
        repeat (4) @(posedge clk);
        for (int lane = 0; lane < lanes_present; lane++) begin
            for (int index = 0; index < flood[lane].size(); index++) begin
                lane_queue[lane].push_back(flood[lane][index]);
            end
        end
        refusals = 0;
        count_refusals = 1;
        start_hold = 0;
        wait_traffic();
        count_refusals = 0;
        for (int lane = 0; lane < lanes_present; lane++) begin
            if (rec_end_edge[flood[lane][63]] - rec_start_edge[flood[lane][0]] != 63) begin
                fail($sformatf("lane %0d took 64 dropped chunks in %0d cycles", lane,
                               rec_end_edge[flood[lane][63]] - rec_start_edge[flood[lane][0]] + 1));
            end
        end
        if (refusals != 0) begin
            fail($sformatf("tri_ready was low for %0d lane cycles during dropped chunks, first at edge %0d", refusals,
                           first_refusal_edge));
        end
        finish_traffic();
    endtask

    // reset_core: core reset alone in mid-traffic
    function automatic bit build_partly_written();
        for (int record = 0; record < record_count; record++) begin
            if (rec_active[record] && rec_received[record] > 0 && rec_received[record] < rec_line_total[record]) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic void abandon(int record);
        release_lines(record);
        forget_errors(record, 1);
        rec_started[record] = 0;
        rec_sent[record] = 0;
        rec_received[record] = 0;
        for (int later = record + 1; later < record_count; later++) begin
            if (rec_tag[later] == rec_tag[record] && rec_prewritten[later] && !rec_armed[later]) begin
                rec_prewritten[later] = 0;
                rec_armed[record] = 0;
                rec_prewritten[record] = 0;
            end
        end
    endfunction

    task automatic reset_core_alone();
        longint waited;
        longint reset_edge;
        int resend [$];

        // Assert rst_n alone
        #(control_delay);
        rst_n = 0;
        core_reset_active = 1;
        reset_edge = cycle + 1;
        note($sformatf("rst_n low with lane 0 at triangle %0d of record %0d", lane_beat[0], lane_record[0]));
        @(posedge clk);
        #(control_delay);

        // Abandon what was in flight
        for (int lane = 0; lane < 2; lane++) begin
            if (lane_record[lane] >= 0) begin
                int record;
                record = lane_record[lane];
                if (bubble_length[lane] > 0) begin
                    report_bubble(lane);
                end
                if (lane_beat[lane] > 0 && is_dropped(record)) begin
                    record_sent(record);
                    forget_errors(record, 1);
                end else if (lane_beat[lane] > 0) begin
                    note($sformatf("abandoned %s in mid-chunk", record_name(record)));
                    abandon(record);
                    resend.push_back(record);
                end else begin
                    lane_queue[lane].push_front(record);
                end
                lane_record[lane] = -1;
                lane_beat[lane] = 0;
                lane_plan_edge[lane] = 0;
            end
        end
        for (int record = 0; record < record_count; record++) begin
            if (rec_started[record] && is_dropped(record)) begin
                forget_errors(record, 1);
            end
            if (rec_started[record] && !is_dropped(record) && !rec_done[record]
                && rec_received[record] < rec_line_total[record]) begin
                note($sformatf("abandoned %s after %0d of %0d lines", record_name(record), rec_received[record],
                               rec_line_total[record]));
                abandon(record);
                resend.push_back(record);
            end
        end

        // Take flags that reached the register block, then give up on the rest
        pause_software();
        repeat (8) @(posedge clk);
        poll_once(1);
        for (int record = 0; record < record_count; record++) begin
            if (rec_started[record] && !is_dropped(record) && !rec_done[record]) begin
                note($sformatf("%s wrote every line but its done was lost in reset", record_name(record)));
                abandon(record);
                resend.push_back(record);
            end
        end
        resend.sort();
        for (int index = resend.size() - 1; index >= 0; index--) begin
            lane_queue[rec_lane[resend[index]]].push_front(resend[index]);
        end
        resume_software();

        // Release once lane 0 can present its next chunk
        waited = 0;
        while (!(lane_queue[0].size() > 0 && can_start(lane_queue[0][0])) && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        while (cycle < reset_edge + 16) begin
            @(posedge clk);
        end
        #(control_delay);
        rst_n = 1;
        core_reset_active = 0;
        note($sformatf("rst_n high after %0d cycles", cycle + 1 - reset_edge));
    endtask

    // Reset the core once a copy of a record has written a given primitive line, and build the copy again
    task automatic reset_in_build(int source, int copy, int prim_line, bit hold_port);
        int record;
        int key;
        longint waited;
        string remark;
        record = copy_record(source, 0, rec_tag[source], 32'h4000_0000 + 32'h4000 * copy,
                             32'h6000_0000 + 32'h400 * copy);
        lane_queue[0].push_back(record);
        key = record * LINE_LIMIT + rec_nodes[record] + prim_line;
        waited = 0;
        while (!(rec_started[record] && line_seen.exists(key) && line_seen[key]) && waited < 20000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 20000) begin
            fail($sformatf("%s never wrote primitive line %0d", record_name(record), prim_line));
            return;
        end

        // Leave the encoder with queued jobs that it cannot finish
        remark = "";
        if (hold_port) begin
            node_hold = 1;
            repeat (100) @(posedge clk);
            remark = ", node_ready held low";
        end
        note($sformatf("core reset after primitive line %0d of %s%s", prim_line, record_name(record), remark));
        reset_core_alone();
        node_hold = 0;
        wait_traffic();
    endtask

    task automatic run_reset_core();
        longint waited;
        int source;
        start_traffic();

        // Wait for lane 0 in mid-chunk with a build half written
        waited = 0;
        while (!(lane_record[0] >= 0 && lane_beat[0] >= 16 && lane_beat[0] + 16 <= rec_size[lane_record[0]]
                 && (build_partly_written() || waited > 4000))) begin
            @(posedge clk);
            waited++;
            if (waited > 20000) begin
                fail("reset_core never found lane 0 in mid-chunk");
                return;
            end
        end

        reset_core_alone();

        // Check that lane 0 presents in this very cycle
        #(drive_delay);
        note($sformatf("lane 0 presents record %0d with tri0_ready %b", lane_record[0], tri_ready[0]));
        if (tri_valid[0] !== 1) begin
            fail("lane 0 could not present a triangle in the first cycle after rst_n rose");
        end
        wait_traffic();

        // Reset three times while the last record holds a row for each of its 70 open slots, so that a row count
        // that survives the reset runs out in the next build, then once with the job queue full
        source = record_count - 1;
        for (int copy = 0; copy < 3; copy++) begin
            reset_in_build(source, copy, 8, 0);
        end
        reset_in_build(source, 3, 15, 1);
        finish_traffic();
    endtask

    // reset_axi: register-block reset alone in mid-traffic
    function automatic bit lane_builds_done(int lane);
        for (int record = 0; record < record_count; record++) begin
            if (rec_lane[record] == lane && rec_started[record] && !is_finished(record)) begin
                return 0;
            end
        end
        return lane_record[lane] < 0;
    endfunction

    task automatic run_reset_axi();
        int old_build;
        int new_build;
        int new_lane;
        int split_record;
        logic [31:0] value;
        longint waited;

        // Lane 0 builds on tag 3 while lane 1 waits with empty buffers
        old_build = -1;
        for (int record = 1; record < record_count && old_build < 0; record++) begin
            if (rec_lane[record] == 0 && rec_tag[record] == 3 && !is_dropped(record)) begin
                old_build = record;
            end
        end
        if (old_build < 0) begin
            fail("reset_axi.hex has no lane 0 build on tag 3");
            return;
        end
        held_record = old_build;
        new_lane = lanes_present - 1;
        start_traffic();
        while (!(lane_record[0] < 0 && lane_queue[0].size() > 0 && lane_queue[0][0] == old_build)) begin
            @(posedge clk);
        end
        // Free the record buffers that the chunk on tag 3 will need
        lane_hold[new_lane] = 1;
        note($sformatf("lane 0 waits at record %0d while lane %0d finishes its builds", old_build, new_lane));
        while (!lane_builds_done(new_lane)) begin
            @(posedge clk);
        end

        held_record = -1;
        if (lanes_present == 1) begin
            lane_hold[0] = 0;
        end

        // Hold the node port once the chunk on tag 3 is in
        wait (rec_sent[old_build]);
        node_hold = 1;
        note($sformatf("node_ready held low with %s sent", record_name(old_build)));

        repeat (40) @(posedge clk);
        start_hold = 1;
        repeat (8) @(posedge clk);
        pause_software();

        // Assert s_axi_aresetn alone for 20 aclk cycles
        @(posedge s_axi_aclk);
        #(control_delay);
        s_axi_aresetn = 0;
        note($sformatf("s_axi_aresetn low; lane 0 at triangle %0d of record %0d, lane 1 at triangle %0d of record %0d",
                       lane_beat[0], lane_record[0], lane_beat[1], lane_record[1]));

        // Require lane 0 inside a chunk that is being built
        split_record = lane_record[0];
        if (split_record < 0 || lane_beat[0] == 0 || is_dropped(split_record)) begin
            fail("s_axi_aresetn fell with lane 0 not in mid-chunk of a build");
            split_record = -1;
        end else begin
            note($sformatf("reset in mid-chunk: lane 0 has taken %0d of the %0d triangles of record %0d", lane_beat[0],
                           rec_size[split_record], split_record));
        end
        for (int lane = 0; lane < 2; lane++) begin
            if (lane_record[lane] >= 0 && lane_beat[lane] == 0) begin
                lane_queue[lane].push_front(lane_record[lane]);
                lane_record[lane] = -1;
                lane_plan_edge[lane] = 0;
            end
        end
        for (int record = 0; record < record_count; record++) begin
            if (rec_started[record] && !rec_done[record] && !(is_dropped(record) && rec_sent[record])) begin
                rec_stale[record] = 1;
                note($sformatf("%s is stale", record_name(record)));
                if (rec_active[record] && rec_received[record] == rec_line_total[record]) begin
                    release_lines(record);
                end
            end
            if (!rec_started[record]) begin
                rec_armed[record] = 0;
                rec_prewritten[record] = 0;
            end
        end
        if (!stale_outstanding()) begin
            stale_clear_edge = cycle;
        end

        // Flags set before the reset are cleared, later events of stale builds discarded
        matched_record.delete();
        matched_bit.delete();
        matched_edge.delete();
        pending_record.delete();
        pending_bit.delete();
        pending_edge.delete();
        pending_optional.delete();
        repeat (20) @(posedge s_axi_aclk);

        // Check that the chunk stayed open through the reset
        if (split_record >= 0 && lane_record[0] != split_record) begin
            fail($sformatf("record %0d ended before s_axi_aresetn rose", split_record));
        end

        // Write in the first aclk cycle after the release
        #(control_delay);
        s_axi_aresetn = 1;
        axi.write(IRQ_ENABLE_ADDRESS, 32'h3, 4'hF, TOGETHER, 1);
        axi.read(IRQ_ENABLE_ADDRESS, value);
        if (value[1:0] != 2'b11) begin
            fail($sformatf("IRQ_ENABLE reads %08h after the write in the first cycle after reset", value));
        end

        // Registers read back as zero
        for (int tag = 0; tag < 8; tag++) begin
            for (int field = ORIGIN_X; field <= COUNT; field++) begin
                axi.read(slot_address(tag, field), value);
                if (value != 0) begin
                    fail($sformatf("register %03h reads %08h after the register-block reset", slot_address(tag, field),
                                   value));
                end
            end
        end
        check_zero(DONE_ADDRESS, "DONE");
        check_zero(ERROR_ADDRESS, "ERROR");
        check_zero(IRQ_STATUS_ADDRESS, "IRQ_STATUS");
        axi.read(STATUS_ADDRESS, value);
        if ((value & STALE_BUSY) == 0) begin
            fail("STATUS.STALE_BUSY reads 0 while stale builds are held by node_ready");
        end else begin
            stale_ones_seen++;
        end

        // The next chunk of lane 1 (or of the only lane) goes to tag 3 with its own descriptor
        new_build = lane_queue[new_lane].size() > 0 ? lane_queue[new_lane][0] : -1;
        if (new_build < 0) begin
            fail($sformatf("lane %0d has no record left for tag 3", new_lane));
            return;
        end
        note($sformatf("record %0d moves from tag %0d to tag 3", new_build, rec_tag[new_build]));
        rec_tag[new_build] = 3;
        stale_watch = 1;
        start_hold = 0;
        held_record = -1;
        lane_hold[new_lane] = 0;
        resume_software();

        // Release the node port once that chunk has started on tag 3
        waited = 0;
        while (!(rec_started[new_build] && cycle - rec_start_edge[new_build] >= 32)
               && waited < (lanes_present == 2 ? 3000 : 600)) begin
            @(posedge clk);
            waited++;
        end
        if (rec_started[new_build]) begin
            note($sformatf("lane %0d started its chunk on tag 3 while the stale build on tag 3 was held", new_lane));
        end else if (lanes_present == 2) begin
            fail("lane 1 could not start its chunk on tag 3 while node_ready was held low");
        end else begin
            note("the only lane holds while its output queue is full, so its chunk on tag 3 follows the release");
        end
        node_hold = 0;
        note("node_ready released");
        finish_traffic();
        if (stale_ones_seen == 0) begin
            fail("STATUS.STALE_BUSY was never seen set");
        end
        if (!rec_done[new_build]) begin
            fail($sformatf("record %0d on tag 3 was never reported done", new_build));
        end
    endtask

    task automatic check_zero(logic [11:0] address, string name);
        logic [31:0] value;
        axi.read(address, value);
        if (value != 0) begin
            fail($sformatf("%s reads %08h after the register-block reset", name, value));
        end
    endtask

    // Small builds worked out from the specification
    function automatic logic [31:0] float_of(int value);
        int exponent;
        logic [31:0] bits;
        if (value == 0) begin
            return 0;
        end
        exponent = 0;
        while ((value >> (exponent + 1)) != 0) begin
            exponent++;
        end
        bits = 0;
        bits[30:23] = 8'(127 + exponent);
        bits[22:0] = 23'((value << (23 - exponent)) & 32'h7FFFFF);
        return bits;
    endfunction

    function automatic int add_small_record(int lane, int tag, int copies, int error_bits, logic [31:0] node_base,
                                            logic [31:0] prim_base, int first_id, int flags = 0);
        int record;
        int position;
        int vertex [9];
        logic [511:0] root;
        logic [511:0] leaf_record;
        logic [511:0] prims;
        int low [3];
        int high [3];
        vertex = '{3, 5, 7, 10, 6, 9, 4, 20, 8};
        record = record_count;
        record_count++;
        position = word_count;
        if (lane >= lanes_present) begin
            lane = 0;
        end
        words[position] = {8'(lane), 8'(tag), 16'(flags | (error_bits != 0 ? DROPPED : 0))};
        words[position + 1] = 0;
        words[position + 2] = 0;
        words[position + 3] = 0;
        words[position + 4] = 10;
        words[position + 5] = node_base;
        words[position + 6] = prim_base;
        words[position + 7] = copies;
        position += 8;
        for (int copy = 0; copy < copies; copy++) begin
            words[position] = first_id + copy;
            for (int word = 0; word < 9; word++) begin
                words[position + 1 + word] = float_of(vertex[word]);
            end
            position += 10;
        end

        // Box in cells: E = 10 and a zero origin make each cell 1.0 wide
        for (int axis = 0; axis < 3; axis++) begin
            low[axis] = vertex[axis];
            high[axis] = vertex[axis];
            for (int corner = 1; corner < 3; corner++) begin
                low[axis] = vertex[3 * corner + axis] < low[axis] ? vertex[3 * corner + axis] : low[axis];
                high[axis] = vertex[3 * corner + axis] > high[axis] ? vertex[3 * corner + axis] : high[axis];
            end
        end
        root = '0;
        for (int axis = 0; axis < 3; axis++) begin
            root[16 * axis + 8 +: 8] = 8'(high[axis] - low[axis]);
            root[384 + 10 * axis +: 10] = 10'(low[axis]);
        end
        root[426] = 1;
        root[434] = copies == 1;
        leaf_record = '0;
        leaf_record[506] = 1;
        leaf_record[450 +: 8] = 8'(copies - 1);
        prims = '0;
        for (int copy = 0; copy < copies; copy++) begin
            prims[32 * copy +: 32] = first_id + copy;
        end

        words[position] = error_bits;
        if (error_bits != 0) begin
            words[position + 1] = 0;
            words[position + 2] = 0;
            position += 3;
        end else begin
            words[position + 1] = copies == 1 ? 1 : 2;
            words[position + 2] = copies == 1 ? 2 : 3;
            position += 3;
            if (copies > 1) begin
                words[position] = node_base;
                for (int word = 0; word < 16; word++) begin
                    words[position + 1 + word] = leaf_record[32 * word +: 32];
                end
                position += 17;
            end
            words[position] = copies == 1 ? node_base : node_base + 64;
            for (int word = 0; word < 16; word++) begin
                words[position + 1 + word] = root[32 * word +: 32];
            end
            position += 17;
            words[position] = prim_base;
            for (int word = 0; word < 16; word++) begin
                words[position + 1 + word] = prims[32 * word +: 32];
            end
            position += 17;
        end
        void'(parse_records(record, word_count, 1));
        word_count = position;
        return record;
    endfunction

    // regs: register map
    bit [31:0] model [bit [11:0]];

    function automatic logic [31:0] read_mask(logic [11:0] address);
        if (address == STATUS_ADDRESS) begin
            return STALE_BUSY;
        end
        if (address == DONE_ADDRESS) begin
            return 32'h0000_00FF;
        end
        if (address == ERROR_ADDRESS) begin
            return 32'h00FF_FFFF;
        end
        if (address == IRQ_ENABLE_ADDRESS || address == IRQ_STATUS_ADDRESS) begin
            return 32'h0000_0003;
        end
        if (address >= 12'h100 && address < 12'h200) begin
            case (address[4:2])
                EXTENT: return 32'h8000_00FF;
                NODE_BASE, PRIM_BASE: return 32'hFFFF_FFC0;
                COUNT: return 32'h0000_01FF;
                default: return 32'hFFFF_FFFF;
            endcase
        end
        return 32'hFFFF_FFFF;
    endfunction

    function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
        return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    task automatic check_register(logic [11:0] address, string what);
        logic [31:0] value;
        logic [31:0] mask;
        logic [31:0] expected;
        axi.read(address, value);
        mask = read_mask(address);
        expected = model.exists(address) ? model[address] : 0;
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, value, expected,
                           mask));
        end
    endtask

    task automatic check_all_registers(string what);
        check_register(ID_ADDRESS, what);
        check_register(STATUS_ADDRESS, what);
        check_register(DONE_ADDRESS, what);
        check_register(ERROR_ADDRESS, what);
        check_register(IRQ_ENABLE_ADDRESS, what);
        check_register(IRQ_STATUS_ADDRESS, what);
        for (int tag = 0; tag < 8; tag++) begin
            for (int field = 0; field < 8; field++) begin
                check_register(slot_address(tag, field), what);
            end
        end
    endtask

    task automatic write_rw(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int order = TOGETHER);
        logic [31:0] mask;
        axi.write(address, data, strobe, order);
        mask = strobe_mask(strobe);
        model[address] = (model.exists(address) ? model[address] : 0) & ~mask | data & mask;
    endtask

    task automatic write_clear(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        axi.write(address, data, strobe);
        model[address] = model[address] & ~(data & strobe_mask(strobe));
    endtask

    task automatic check_irq(bit expected, string what);
        repeat (3) @(posedge s_axi_aclk);
        if (irq !== expected) begin
            fail($sformatf("irq is %b, expected %b %s", irq, expected, what));
        end
    endtask

    task automatic send_and_wait(int record);
        lane_queue[rec_lane[record]].push_back(record);
        wait (rec_sent[record]);
        if (!is_dropped(record)) begin
            longint waited;
            waited = 0;
            while (rec_received[record] < rec_line_total[record] && waited < 5000) begin
                @(posedge clk);
                waited++;
            end
            if (rec_received[record] < rec_line_total[record]) begin
                fail($sformatf("%s wrote %0d of %0d lines", record_name(record), rec_received[record],
                               rec_line_total[record]));
            end
        end
        repeat (40) @(posedge clk);
    endtask

    task automatic expect_done(int record);
        logic [31:0] value;
        int waited;
        waited = 0;
        do begin
            axi.read(DONE_ADDRESS, value);
            waited++;
        end while (!value[rec_tag[record]] && waited < 100);
        if (!value[rec_tag[record]]) begin
            fail($sformatf("DONE bit %0d never set for %s", rec_tag[record], record_name(record)));
        end
        model[DONE_ADDRESS] = model[DONE_ADDRESS] | (1 << rec_tag[record]);
        model[IRQ_STATUS_ADDRESS] = model[IRQ_STATUS_ADDRESS] | 1;
        model[slot_address(rec_tag[record], COUNT)] = rec_nodes[record];
        complete_build(record, rec_nodes[record]);
    endtask

    task automatic run_regs();
        logic [31:0] value;
        logic [11:0] unmapped [$];
        int record;
        int id;

        note("regs: identity and reset values");
        model[ID_ADDRESS] = MAGIC;
        check_all_registers("after reset");
        if (irq !== 0) begin
            fail("irq high after reset");
        end

        note("regs: descriptor fields");
        for (int tag = 0; tag < 8; tag++) begin
            for (int field = ORIGIN_X; field <= PRIM_BASE; field++) begin
                value = {$urandom} ^ (32'h1F3D5B79 * (tag * 8 + field + 1));
                if (field == EXTENT) begin
                    value[31] = 0;
                end
                write_rw(slot_address(tag, field), value);
            end
        end
        check_all_registers("after descriptor writes");
        write_rw(slot_address(2, ORIGIN_X), 32'hAABBCCDD, 4'b0101);
        write_rw(slot_address(5, NODE_BASE), 32'hFFFFFFFF, 4'b0001);
        write_rw(slot_address(6, PRIM_BASE), 32'h12345678, 4'b1000);
        write_rw(slot_address(0, EXTENT), 32'hFFFFFF80, 4'b1110);
        write_rw(slot_address(1, ORIGIN_Y), 32'hCAFEF00D, 4'hF, ADDRESS_FIRST);
        write_rw(slot_address(6, ORIGIN_Z), 32'h0BADBEEF, 4'hF, DATA_FIRST);
        write_rw(slot_address(3, EXTENT), 32'h0000007F, 4'b0001, DATA_FIRST);
        write_rw(IRQ_ENABLE_ADDRESS, 32'hFFFFFFFC, 4'hF, ADDRESS_FIRST);
        check_all_registers("after strobed and reordered writes");

        note("regs: unmapped addresses and read-only registers");
        unmapped = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h11C, 12'h13C, 12'h1FC, 12'h200, 12'h204, 12'h400, 12'h800,
                     12'hFFC};
        foreach (unmapped[index]) begin
            axi.write(unmapped[index], 32'hFFFFFFFF);
        end
        foreach (unmapped[index]) begin
            axi.read(unmapped[index], value);
            if (value != 0) begin
                fail($sformatf("unmapped address %03h reads %08h", unmapped[index], value));
            end
        end
        axi.write(ID_ADDRESS, 32'h0);
        axi.write(STATUS_ADDRESS, 32'hFFFFFFFF);
        axi.write(slot_address(4, COUNT), 32'h1FF);
        check_all_registers("after writes to unmapped and read-only registers");

        note("regs: error flags with byte strobes");
        for (int tag = 0; tag < 8; tag++) begin
            write_rw(slot_address(tag, EXTENT), 32'h0);
        end
        write_rw(IRQ_ENABLE_ADDRESS, 32'h0);

        // Bit 31 without byte strobe 3 does not arm
        write_rw(slot_address(6, EXTENT), ARMED | 10, 4'b0111);
        check_register(slot_address(6, EXTENT), "after a write of ARMED without strobe 3");
        traffic_go = 1;
        id = 32'h5000;
        for (int tag = 0; tag < 8; tag++) begin
            record = add_small_record(tag % 2, tag, 1, NOT_ARMED, 32'h0, 32'h0, id);
            id += 16;
            send_and_wait(record);
            model[ERROR_ADDRESS] = model[ERROR_ADDRESS] | (1 << 3 * tag);
        end
        model[IRQ_STATUS_ADDRESS] = 2;
        check_register(ERROR_ADDRESS, "after chunks on unarmed tags");
        check_register(IRQ_STATUS_ADDRESS, "after chunks on unarmed tags");
        check_irq(0, "with IRQ_ENABLE clear");
        write_rw(IRQ_ENABLE_ADDRESS, 32'h2);
        check_irq(1, "with an error and IRQ_ENABLE bit 1");
        write_clear(ERROR_ADDRESS, 32'hFFFFFFFF, 4'b0010);
        check_register(ERROR_ADDRESS, "after clearing byte 1");
        write_clear(ERROR_ADDRESS, 32'h00000000, 4'b0100);
        check_register(ERROR_ADDRESS, "after writing zeros to byte 2");
        write_clear(ERROR_ADDRESS, 32'hFFFFFFFF, 4'b0000);
        check_register(ERROR_ADDRESS, "after a write without strobes");
        write_clear(ERROR_ADDRESS, 32'h00000008, 4'b1111);
        check_register(ERROR_ADDRESS, "after clearing bit 3");
        write_clear(ERROR_ADDRESS, 32'hFFFFFFFF, 4'b0101);
        check_register(ERROR_ADDRESS, "after clearing bytes 0 and 2");
        check_irq(1, "while IRQ_STATUS holds the error");
        write_clear(IRQ_STATUS_ADDRESS, 32'h00000001, 4'hF);
        check_register(IRQ_STATUS_ADDRESS, "after clearing the done bit alone");
        write_clear(IRQ_STATUS_ADDRESS, 32'h00000002, 4'b0000);
        check_register(IRQ_STATUS_ADDRESS, "after a clear without strobes");
        check_irq(1, "after a clear without strobes");
        write_clear(IRQ_STATUS_ADDRESS, 32'h00000002, 4'b0001);
        check_register(IRQ_STATUS_ADDRESS, "after clearing the error bit");
        check_irq(0, "after clearing IRQ_STATUS");

        note("regs: overlength on a dropped chunk");
        record = add_small_record(0, 4, 256, NOT_ARMED | OVERLENGTH, 32'h0, 32'h0, id, NO_LAST);
        id += 256;
        send_and_wait(record);
        record = add_small_record(0, 4, 1, NOT_ARMED, 32'h0, 32'h0, id);
        id += 16;
        send_and_wait(record);
        model[ERROR_ADDRESS] = model[ERROR_ADDRESS] | (5 << 12);
        model[IRQ_STATUS_ADDRESS] = 2;
        check_register(ERROR_ADDRESS, "after 256 triangles without last on an unarmed tag");
        write_clear(ERROR_ADDRESS, 32'hFFFFFFFF, 4'hF);
        write_clear(IRQ_STATUS_ADDRESS, 32'h3, 4'hF);
        check_register(ERROR_ADDRESS, "after clearing every error");

        note("regs: done flags, counts and claims");
        write_rw(IRQ_ENABLE_ADDRESS, 32'h1);
        write_rw(slot_address(2, ORIGIN_X), 0);
        write_rw(slot_address(2, ORIGIN_Y), 0);
        write_rw(slot_address(2, ORIGIN_Z), 0);
        write_rw(slot_address(2, NODE_BASE), 32'h0004_0000);
        write_rw(slot_address(2, PRIM_BASE), 32'h0008_0000);
        write_rw(slot_address(2, EXTENT), ARMED | 10);
        record = add_small_record(0, 2, 1, 0, 32'h0004_0000, 32'h0008_0000, id);
        id += 16;
        send_and_wait(record);
        expect_done(record);
        check_irq(1, "after a build with IRQ_ENABLE bit 0");

        write_rw(slot_address(5, ORIGIN_X), 0);
        write_rw(slot_address(5, ORIGIN_Y), 0);
        write_rw(slot_address(5, ORIGIN_Z), 0);

        // The root of this build wraps to address 0
        write_rw(slot_address(5, NODE_BASE), 32'hFFFF_FFC0);
        write_rw(slot_address(5, PRIM_BASE), 32'h0008_1000);
        write_rw(slot_address(5, EXTENT), ARMED | 10, 4'hF, DATA_FIRST);
        record = add_small_record(1, 5, 2, 0, 32'hFFFF_FFC0, 32'h0008_1000, id);
        id += 16;
        send_and_wait(record);
        expect_done(record);
        check_all_registers("after two builds");

        write_clear(DONE_ADDRESS, 32'hFFFFFFFF, 4'b1110);
        check_register(DONE_ADDRESS, "after a clear of the upper bytes");
        write_clear(DONE_ADDRESS, 32'h00000004, 4'b0001);
        check_register(DONE_ADDRESS, "after clearing bit 2");
        check_register(slot_address(2, COUNT), "after clearing bit 2");

        // A second chunk on tag 2 finds it claimed
        record = add_small_record(1, 2, 1, CLAIMED, 32'h0, 32'h0, id);
        id += 16;
        send_and_wait(record);
        model[ERROR_ADDRESS] = model[ERROR_ADDRESS] | (1 << 7);
        model[IRQ_STATUS_ADDRESS] = model[IRQ_STATUS_ADDRESS] | 2;
        check_register(ERROR_ADDRESS, "after a chunk on a claimed tag");
        check_register(IRQ_STATUS_ADDRESS, "after a chunk on a claimed tag");

        // A tag that is claimed and then disarmed raises only the not-armed error
        write_rw(slot_address(2, EXTENT), 10);
        write_clear(ERROR_ADDRESS, 32'hFFFFFFFF, 4'hF);
        record = add_small_record(0, 2, 1, NOT_ARMED, 32'h0, 32'h0, id);
        id += 16;
        send_and_wait(record);
        model[ERROR_ADDRESS] = model[ERROR_ADDRESS] | (1 << 6);
        check_register(ERROR_ADDRESS, "after a chunk on a claimed, unarmed tag");

        // Re-arming the tag releases the claim
        write_rw(slot_address(2, EXTENT), ARMED | 10);
        record = add_small_record(1, 2, 2, 0, 32'h0004_0000, 32'h0008_0000, id);
        send_and_wait(record);
        expect_done(record);
        check_all_registers("after re-arming tag 2");

        write_clear(DONE_ADDRESS, 32'hFF, 4'h1);
        write_clear(ERROR_ADDRESS, 32'hFFFFFF, 4'hF);
        write_clear(IRQ_STATUS_ADDRESS, 32'h3, 4'h1);
        check_irq(0, "after clearing every flag");
        check_all_registers("at the end");
        traffic_go = 0;
        report_traffic();
    endtask

    // Report and stop
    task automatic finish_run();
        int total;
        string reason;
        if (finished) begin
            return;
        end
        for (int lane = 0; lane < 2; lane++) begin
            if (bubble_length[lane] > 0) begin
                report_bubble(lane);
            end
        end
        if (bubble_reports > 200) begin
            note($sformatf("%0d bubbles were not printed", bubble_reports - 200));
        end
        total = error_count + axi.errors;
        $display("FIGURE cycles %0d", cycle);

        // Nothing may print after the verdict, because the time step still completes
        finished = 1;
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            reason = first_error != "" ? first_error : axi.first_error;
            $display("BENCH FAIL %s (%0d errors)", reason, total);
            $error("testbench found %0d errors", total);
        end
        $finish;
    endtask

    // Run one test
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_path));
        void'($urandom(seed));
        drive_delay = period_ns / 4.0;
        control_delay = period_ns / 8.0;
        axi.drive_delay = drive_delay;
        $display("amla_bvh_tb: test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);

        case (test_name)
            "workload": begin
                bubbles_are_errors = 1;
                prewrite_enabled = 1;
            end
            "mixed": begin
                bubbles_are_errors = 1;
                prewrite_enabled = 1;
                scramble_tags = 1;
            end
            "backpressure": begin
                node_mode = NODE_RANDOM;
                axi.random_ready = 1;
                prewrite_enabled = 1;
                scramble_tags = 1;
            end
            "strand": begin
                node_mode = NODE_PERIODIC;
                scramble_tags = 1;
            end
            "keys", "tags", "special", "nolast": begin
                scramble_tags = 1;
            end
            "reset_core", "reset_axi", "regs": begin
            end
            default: begin
                fail($sformatf("unknown test %s", test_name));
                finish_run();
            end
        endcase
        if (test_name != "regs") begin
            if (case_path == "") begin
                case_path = {"tests/cases/", test_name, ".hex"};
            end
            load_cases(case_path);
        end else begin
            word_count = 2;
        end

        reset_both();
        case (test_name)
            "workload": run_workload();
            "mixed": run_mixed();
            "reset_core": run_reset_core();
            "reset_axi": run_reset_axi();
            "regs": run_regs();
            "tags": run_tags();
            default: begin
                start_traffic();
                finish_traffic();
            end
        endcase
        finish_run();
    end

endmodule
