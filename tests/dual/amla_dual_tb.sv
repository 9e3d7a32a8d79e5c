// Dual-lane derivative testbench
`timescale 1ns/1ps

module amla_dual_tb;

    // case store sizes
    localparam int WORD_LIMIT = 1 << 24;
    localparam int CHUNK_LIMIT = 4096;
    localparam int BUILD_LIMIT = 4096;
    localparam int LINE_LIMIT = 512;
    localparam logic [31:0] MAGIC = 32'h414D4C41;

    // register map
    localparam logic [11:0] ERROR_ADDRESS = 12'h00C;
    localparam int ORIGIN_X = 0;
    localparam int EXTENT = 3;
    localparam int NODE_BASE = 4;
    localparam int PRIM_BASE = 5;
    localparam logic [31:0] ARMED = 32'h8000_0000;

    // output areas, one of each for every build
    localparam logic [31:0] NODE_REGION = 32'h1000_0000;
    localparam logic [31:0] NODE_AREA = 32'h4000;
    localparam logic [31:0] PRIM_REGION = 32'h2000_0000;
    localparam logic [31:0] PRIM_AREA = 32'h400;

    // node_ready patterns
    localparam int NODE_ALWAYS = 0;
    localparam int NODE_TURNS = 1;

    // rate goal of both lanes
    localparam real RATE_GOAL = 1900.0;

    // one-triangle chunks that wait for an idle lane, and how long the
    // lane stays idle before them
    localparam int QUEUE_LEAD = 1;
    localparam int DRAIN_CYCLES = 8;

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

    logic [11:0]  s_axi_awaddr = 0;
    logic         s_axi_awvalid = 0;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata = 0;
    logic [3:0]   s_axi_wstrb = 0;
    logic         s_axi_wvalid = 0;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1;
    logic [11:0]  s_axi_araddr = 0;
    logic         s_axi_arvalid = 0;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1;
    logic         irq;

    logic         scan_en = 0;
    logic [15:0]  scan_in = 0;
    logic [15:0]  scan_out;

    amla_bvh dut (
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

    // Run settings
    string test_name = "";
    string case_path = "";
    real period_ns = 0.714;
    real drive_delay;
    real control_delay;
    int seed = 1;
    longint cycle_limit = 400000;
    longint progress_limit = 20000;
    int node_mode = NODE_ALWAYS;
    bit split_origin = 1;
    bit shuffle_bases = 0;
    bit queue_leads = 0;

    // Core edge count; s_axi_aclk rises on odd edges
    longint cycle = 0;
    int lanes_present = 2;

    // Errors and verdict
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
    int chunk_count = 0;
    int chunk_lane [CHUNK_LIMIT];
    int chunk_group [CHUNK_LIMIT];
    int chunk_size [CHUNK_LIMIT];
    int chunk_descriptor [CHUNK_LIMIT];
    int chunk_nodes [CHUNK_LIMIT];
    int chunk_prims [CHUNK_LIMIT];
    int chunk_triangles [CHUNK_LIMIT];
    int chunk_lines [CHUNK_LIMIT];

    task automatic load_cases(string path);
        int handle;
        int position;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            finish_run();
        end
        $fclose(handle);
        $readmemh(path, words);
        if (words[0] !== MAGIC || $isunknown(words[1]) || words[1] > CHUNK_LIMIT || words[1] == 0) begin
            fail($sformatf("%s is not a case file of this testbench", path));
            finish_run();
        end
        chunk_count = words[1];
        position = 2;
        for (int chunk = 0; chunk < chunk_count; chunk++) begin
            logic [31:0] head;
            head = words[position];
            if ($isunknown(head) || position + 7 >= WORD_LIMIT) begin
                fail($sformatf("%s ends inside chunk %0d", path, chunk));
                finish_run();
            end
            chunk_lane[chunk] = head[31:24];
            chunk_group[chunk] = head[23:16];
            chunk_size[chunk] = head[15:0];
            chunk_descriptor[chunk] = position + 1;
            chunk_nodes[chunk] = words[position + 5];
            chunk_prims[chunk] = words[position + 6];
            chunk_triangles[chunk] = position + 7;
            chunk_lines[chunk] = chunk_triangles[chunk] + 10 * chunk_size[chunk];
            position = chunk_lines[chunk] + 16 * (chunk_nodes[chunk] + chunk_prims[chunk]);
            if (chunk_lane[chunk] > 1 || chunk_size[chunk] < 1 || chunk_size[chunk] > 256 || chunk_nodes[chunk] < 1
                || chunk_nodes[chunk] + chunk_prims[chunk] > LINE_LIMIT || position > WORD_LIMIT) begin
                fail($sformatf("chunk %0d of %s is malformed", chunk, path));
                finish_run();
            end
        end
        if ($isunknown(words[position - 1])) begin
            fail($sformatf("%s ends early", path));
            finish_run();
        end
        note($sformatf("loaded %0d chunks from %s", chunk_count, path));
    endtask

    // Builds: a chunk with the bases that software gives it
    int build_count = 0;
    int build_chunk [BUILD_LIMIT];
    int build_lane [BUILD_LIMIT];
    int build_tag [BUILD_LIMIT];
    logic [31:0] build_node_base [BUILD_LIMIT];
    logic [31:0] build_prim_base [BUILD_LIMIT];
    string build_label [BUILD_LIMIT];
    bit build_armed [BUILD_LIMIT];
    bit build_waited [BUILD_LIMIT];
    bit build_started [BUILD_LIMIT];
    longint build_start_edge [BUILD_LIMIT];
    longint build_node_edge [BUILD_LIMIT];
    longint build_prim_edge [BUILD_LIMIT];
    int build_received [BUILD_LIMIT];
    int build_place [BUILD_LIMIT];
    bit build_abandoned [BUILD_LIMIT];

    int line_owner [logic [31:0]];
    bit line_seen [int];
    int lines_total = 0;
    longint last_progress_edge = 0;
    int lane_completed [2] = '{0, 0};
    longint lane_line_edge [2] = '{0, 0};

    function automatic int new_build(int chunk, int lane, int tag, string label);
        int build;
        build = build_count;
        if (build >= BUILD_LIMIT) begin
            fail("more builds than the testbench can keep");
            return 0;
        end
        build_count++;
        build_chunk[build] = chunk;
        build_lane[build] = lane;
        build_tag[build] = tag;
        build_node_base[build] = NODE_REGION + NODE_AREA * build;
        build_prim_base[build] = PRIM_REGION + PRIM_AREA * build;
        build_label[build] = label;
        build_armed[build] = 0;
        build_waited[build] = 0;
        build_started[build] = 0;
        build_start_edge[build] = -1;
        build_node_edge[build] = -1;
        build_prim_edge[build] = -1;
        build_received[build] = 0;
        build_place[build] = 0;
        build_abandoned[build] = 0;
        return build;
    endfunction

    function automatic int build_lines(int build);
        return chunk_nodes[build_chunk[build]] + chunk_prims[build_chunk[build]];
    endfunction

    function automatic logic [31:0] line_address(int build, int line);
        int nodes;
        nodes = chunk_nodes[build_chunk[build]];
        if (line < nodes) begin
            return build_node_base[build] + 32'(64 * line);
        end
        return build_prim_base[build] + 32'(64 * (line - nodes));
    endfunction

    function automatic string build_name(int build);
        return $sformatf("build %0d (%s, lane %0d tag %0d, chunk %0d of %0d triangles)", build, build_label[build],
                         build_lane[build], build_tag[build], build_chunk[build], chunk_size[build_chunk[build]]);
    endfunction

    function automatic bit build_complete(int build);
        return build_received[build] == build_lines(build);
    endfunction

    function automatic bit build_open(int build);
        return build_started[build] && !build_complete(build) && !build_abandoned[build];
    endfunction

    // Expected lines of a build from the edge that its first triangle is taken
    function automatic void register_lines(int build);
        for (int line = 0; line < build_lines(build); line++) begin
            logic [31:0] address;
            address = line_address(build, line);
            if (line_owner.exists(address)) begin
                fail($sformatf("builds %0d and %0d both expect a line at %08h", line_owner[address] / LINE_LIMIT,
                               build, address));
            end
            line_owner[address] = build * LINE_LIMIT + line;
            line_seen[build * LINE_LIMIT + line] = 0;
        end
    endfunction

    // Name the area that a stray line fell into, and what was building on its tag
    function automatic string area_of(logic [31:0] address);
        string text;
        text = "no build's area";
        for (int build = 0; build < build_count; build++) begin
            string kind;
            longint written;
            kind = "";
            if (address >= build_node_base[build] && address - build_node_base[build] < NODE_AREA) begin
                kind = "node";
                written = build_node_edge[build];
            end else if (address >= build_prim_base[build] && address - build_prim_base[build] < PRIM_AREA) begin
                kind = "primitive";
                written = build_prim_edge[build];
            end
            if (kind == "") begin
                continue;
            end
            text = $sformatf("the %s area of %s, base performed at edge %0d, ", kind, build_name(build), written);
            if (build_started[build]) begin
                text = {text, $sformatf("first triangle taken at edge %0d", build_start_edge[build])};
            end else begin
                text = {text, "not started"};
            end
            for (int other = 0; other < build_count; other++) begin
                if (other != build && build_open(other) && build_tag[other] == build_tag[build] && build_lane[other] == build_lane[build]) begin
                    text = {text, $sformatf("; in flight on tag %0d: build %0d, first triangle taken at edge %0d",
                                            build_tag[other], other, build_start_edge[other])};
                end
            end
            break;
        end
        return text;
    endfunction

    function automatic void check_line(logic [31:0] address, logic [511:0] data);
        int key;
        int build;
        int line;
        int position;
        lines_total++;
        last_progress_edge = cycle;
        if ($isunknown(address) || $isunknown(data)) begin
            fail($sformatf("line with unknown bits at %08h", address));
            return;
        end
        if (!line_owner.exists(address)) begin
            fail($sformatf("line at %08h lies in %s", address, area_of(address)));
            return;
        end
        key = line_owner[address];
        build = key / LINE_LIMIT;
        line = key % LINE_LIMIT;
        if (line_seen[key]) begin
            fail($sformatf("line %0d of build %0d written twice at %08h", line, build, address));
            return;
        end
        position = chunk_lines[build_chunk[build]] + 16 * line;
        for (int word = 0; word < 16; word++) begin
            if (data[32 * word +: 32] !== words[position + word]) begin
                fail($sformatf("line %0d of build %0d at %08h: word %0d is %08h, expected %08h", line, build, address,
                               word, data[32 * word +: 32], words[position + word]));
                break;
            end
        end
        line_seen[key] = 1;
        build_received[build]++;
        lane_line_edge[build_lane[build]] = cycle;
        if (build_complete(build)) begin
            lane_completed[build_lane[build]]++;
            note($sformatf("all %0d lines of build %0d arrived", build_lines(build), build));
        end
    endfunction

    // AXI4-Lite master
    // A write is performed at the register edge after the one that takes
    // the last of its address and data, which is also the edge that raises
    // bvalid.
    bit write_busy = 0;
    bit write_planned = 0;
    longint write_taken_edge = -1;
    longint write_performed_edge = -1;

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output longint performed);
        longint address_edge;
        longint data_edge;
        longint response_edge;
        int waited;
        while (write_busy) begin
            @(posedge s_axi_aclk);
        end
        write_busy = 1;
        write_planned = 0;
        @(posedge s_axi_aclk);
        #(drive_delay);
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
        address_edge = -1;
        data_edge = -1;
        waited = 0;
        while (address_edge < 0 || data_edge < 0) begin
            // Tell a waiting test as soon as the edge that completes the write is known
            if (!write_planned && (address_edge >= 0 || s_axi_awready === 1) && (data_edge >= 0 || s_axi_wready === 1)) begin
                write_taken_edge = cycle + 2;
                write_performed_edge = cycle + 4;
                write_planned = 1;
            end
            @(posedge s_axi_aclk);
            if (s_axi_awvalid && s_axi_awready === 1) begin
                address_edge = cycle;
            end
            if (s_axi_wvalid && s_axi_wready === 1) begin
                data_edge = cycle;
            end
            if (s_axi_bvalid === 1) begin
                fail($sformatf("write response before the write to %03h was taken", address));
            end
            waited++;
            if (waited > 1000) begin
                fail($sformatf("write to %03h not taken after 1000 cycles", address));
                finish_run();
            end
            #(drive_delay);
            if (address_edge >= 0) begin
                s_axi_awvalid = 0;
            end
            if (data_edge >= 0) begin
                s_axi_wvalid = 0;
            end
        end
        performed = address_edge > data_edge ? address_edge + 2 : data_edge + 2;
        if (write_planned && performed != write_performed_edge) begin
            fail($sformatf("write to %03h was planned for edge %0d and performed at %0d", address,
                           write_performed_edge, performed));
        end
        write_taken_edge = performed - 2;
        write_performed_edge = performed;
        write_planned = 1;

        // Response
        waited = 0;
        forever begin
            @(posedge s_axi_aclk);
            if (s_axi_bvalid === 1) begin
                response_edge = cycle;
                break;
            end
            waited++;
            if (waited > 1000) begin
                fail($sformatf("no write response for %03h after 1000 cycles", address));
                finish_run();
            end
        end
        if (s_axi_bresp !== 2'b00) begin
            fail($sformatf("write to %03h answered %b", address, s_axi_bresp));
        end
        if (response_edge != performed + 2) begin
            fail($sformatf("write to %03h taken at edge %0d was answered at edge %0d, not %0d", address,
                           performed - 2, response_edge, performed + 2));
        end
        write_busy = 0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        int waited;
        while (write_busy) begin
            @(posedge s_axi_aclk);
        end
        write_busy = 1;
        @(posedge s_axi_aclk);
        #(drive_delay);
        s_axi_araddr = address;
        s_axi_arvalid = 1;
        waited = 0;
        forever begin
            @(posedge s_axi_aclk);
            if (s_axi_arready === 1) begin
                break;
            end
            waited++;
            if (waited > 1000) begin
                fail($sformatf("read of %03h not taken after 1000 cycles", address));
                finish_run();
            end
        end
        #(drive_delay);
        s_axi_arvalid = 0;
        waited = 0;
        forever begin
            @(posedge s_axi_aclk);
            if (s_axi_rvalid === 1) begin
                break;
            end
            waited++;
            if (waited > 1000) begin
                fail($sformatf("no read data for %03h after 1000 cycles", address));
                finish_run();
            end
        end
        data = s_axi_rdata;
        write_busy = 0;
    endtask

    function automatic logic [11:0] slot_address(int tag, int field);
        return 12'h100 + 12'(32 * tag) + 12'(4 * field);
    endfunction

    function automatic logic [31:0] descriptor_word(int chunk, int field);
        return words[chunk_descriptor[chunk] + field];
    endfunction

    // Write a build's descriptor to its tag and arm it
    task automatic write_descriptor(int build, bit origin);
        longint performed;
        int tag;
        int chunk;
        tag = build_tag[build];
        chunk = build_chunk[build];
        if (origin) begin
            for (int field = ORIGIN_X; field < EXTENT; field++) begin
                axi_write(slot_address(tag, field), descriptor_word(chunk, field), performed);
            end
        end

        // Either base may go first, so that both meet a lane that is held
        if (shuffle_bases && $urandom_range(1) == 1) begin
            axi_write(slot_address(tag, PRIM_BASE), build_prim_base[build], performed);
            build_prim_edge[build] = performed;
            axi_write(slot_address(tag, NODE_BASE), build_node_base[build], performed);
            build_node_edge[build] = performed;
        end else begin
            axi_write(slot_address(tag, NODE_BASE), build_node_base[build], performed);
            build_node_edge[build] = performed;
            axi_write(slot_address(tag, PRIM_BASE), build_prim_base[build], performed);
            build_prim_edge[build] = performed;
        end
        axi_write(slot_address(tag, EXTENT), ARMED | descriptor_word(chunk, EXTENT), performed);
        build_armed[build] = 1;
    endtask

    // Software
    // Each first triangle taken queues the descriptor of the build four
    // places later on its lane, which uses the same tag.
    int software_jobs [$];
    int lane_order [2][$];
    int lane_position [2] = '{0, 0};
    bit software_enabled = 0;

    initial begin
        wait (software_enabled);
        forever begin
            int build;
            while (software_jobs.size() == 0) begin
                @(posedge s_axi_aclk);
            end
            build = software_jobs.pop_front();
            write_descriptor(build, split_origin);
        end
    end

    // Lane drivers
    int lane_build [2] = '{-1, -1};
    int lane_beat [2] = '{0, 0};
    longint lane_present_edge [2] = '{0, 0};
    longint lane_plan_edge [2] = '{0, 0};
    bit lane_auto = 0;
    int lane_accepted [2] = '{0, 0};
    longint lane_starts [2][$];

    // Bubbles
    bit count_bubbles = 0;
    int bubble_length [2] = '{0, 0};
    longint bubble_start [2] = '{0, 0};
    int bubble_beat [2] = '{0, 0};
    int bubble_build [2] = '{0, 0};
    string first_bubble = "";
    int bubble_count = 0;
    int bubble_cycles = 0;
    int group_bubbles [4] = '{0, 0, 0, 0};
    int group_bubble_cycles [4] = '{0, 0, 0, 0};

    // Count stops that begin within two edges of a first triangle, which
    // leave that triangle waiting in front of the lane.
    longint lane_first_edge [2] = '{-10, -10};
    int held_firsts = 0;

    // Count first triangles taken on the edge after the one before.
    // A descriptor enters the lane's queue one edge after the pins take its
    // first triangle and leaves three edges after at the earliest, so with
    // both chunks built the lane then holds two descriptors at once.
    int queued_pairs [2] = '{0, 0};
    int lead_pairs [2] = '{0, 0};
    int lead_count [2] = '{0, 0};
    int lane_previous [2] = '{-1, -1};

    function automatic void report_bubble(int lane);
        int build;
        int group;
        string text;
        build = bubble_build[lane];
        group = chunk_group[build_chunk[build]];
        bubble_count++;
        bubble_cycles += bubble_length[lane];
        group_bubbles[group]++;
        group_bubble_cycles[group] += bubble_length[lane];
        text = $sformatf("lane %0d place %0d (%s) after triangle %0d: tri%0d_ready low for %0d cycles", lane,
                         build_place[build], set_name(group), bubble_beat[lane], lane, bubble_length[lane]);
        if (first_bubble == "") begin
            first_bubble = $sformatf("edge %0d, %s", bubble_start[lane], text);
        end
        if (bubble_count <= 100) begin
            $display("[%0d] BUBBLE %s with node_ready %s", bubble_start[lane], text,
                     node_mode == NODE_ALWAYS ? "high" : "toggling");
        end
        bubble_length[lane] = 0;
    endfunction

    function automatic void start_build(int build, int lane);
        if (cycle - lane_first_edge[lane] == 1) begin
            queued_pairs[lane]++;
            if (queue_leads && chunk_group[build_chunk[lane_previous[lane]]] == QUEUE_LEAD) begin
                lead_pairs[lane]++;
            end
        end
        if (queue_leads && chunk_group[build_chunk[build]] == QUEUE_LEAD) begin
            lead_count[lane]++;
        end
        lane_previous[lane] = build;
        build_started[build] = 1;
        build_start_edge[build] = cycle;
        lane_first_edge[lane] = cycle;
        lane_starts[lane].push_back(cycle);
        register_lines(build);
        note($sformatf("lane %0d takes the first triangle of %s at edge %0d, node base %08h, primitive base %08h", lane,
                       build_name(build), cycle, build_node_base[build], build_prim_base[build]));
        if (lane_auto && build_place[build] + 4 < lane_order[lane].size()) begin
            software_jobs.push_back(lane_order[lane][build_place[build] + 4]);
        end
    endfunction

    function automatic void sample_lane(int lane);
        int build;
        bit accepted;
        build = lane_build[lane];
        accepted = tri_valid[lane] === 1 && tri_ready[lane] === 1;
        if (accepted) begin
            last_progress_edge = cycle;
            if (build < 0) begin
                fail($sformatf("lane %0d took a triangle that the testbench did not present", lane));
                return;
            end
            if (lane_beat[lane] == 0) begin
                if (lane_plan_edge[lane] != 0 && lane_plan_edge[lane] != cycle) begin
                    fail($sformatf("lane %0d took the first triangle at edge %0d, planned for %0d", lane, cycle,
                                   lane_plan_edge[lane]));
                end
                lane_plan_edge[lane] = 0;
                start_build(build, lane);
            end
            lane_beat[lane]++;
            lane_accepted[lane]++;
        end else if (build >= 0 && lane_beat[lane] == 0 && lane_plan_edge[lane] == cycle) begin
            fail($sformatf("lane %0d did not take the first triangle at the planned edge %0d", lane, cycle));
            lane_plan_edge[lane] = 0;
        end

        // bubbles inside a chunk
        if (count_bubbles && !accepted && build >= 0 && lane_beat[lane] > 0 && tri_valid[lane] === 1) begin
            if (bubble_length[lane] == 0) begin
                bubble_start[lane] = cycle;
                bubble_beat[lane] = lane_beat[lane];
                bubble_build[lane] = build;
                if (cycle - lane_first_edge[lane] <= 2) begin
                    held_firsts++;
                end
            end
            bubble_length[lane]++;
        end else if (bubble_length[lane] > 0) begin
            report_bubble(lane);
        end

        if (accepted && lane_beat[lane] == chunk_size[build_chunk[build]]) begin
            lane_build[lane] = -1;
            lane_beat[lane] = 0;
        end
    endfunction

    // Take the next build of each idle lane once software has armed it
    function automatic void schedule_starts();
        for (int lane = 0; lane < 2; lane++) begin
            int build;
            if (!lane_auto || lane_build[lane] >= 0 || lane_position[lane] >= lane_order[lane].size()) begin
                continue;
            end
            build = lane_order[lane][lane_position[lane]];
            if (!build_armed[build]) begin
                build_waited[build] = 1;
                continue;
            end

            // Keep a lead chunk back until its lane is idle and the chunk behind it is armed
            if (queue_leads && chunk_group[build_chunk[build]] == QUEUE_LEAD
                && (lane_completed[lane] < build_place[build]
                || cycle - lane_line_edge[lane] < DRAIN_CYCLES
                || (build_place[build] + 1 < lane_order[lane].size()
                    && !build_armed[lane_order[lane][build_place[build] + 1]]))) begin
                continue;
            end
            lane_position[lane]++;
            lane_build[lane] = build;
            lane_beat[lane] = 0;
            lane_present_edge[lane] = cycle + 1;
        end
    endfunction

    function automatic void drive_lane(int lane);
        int build;
        int chunk;
        int position;
        build = lane_build[lane];
        if (build < 0 || cycle + 1 < lane_present_edge[lane]) begin
            tri_valid[lane] = 0;
            tri_last[lane] = 0;
            tri_tag[lane] = 0;
            tri_id[lane] = 0;
            tri_data[lane] = '0;
            return;
        end
        if (lane_plan_edge[lane] == cycle + 1 && tri_ready[lane] !== 1) begin
            fail($sformatf("tri%0d_ready is low for the edge %0d planned for a first triangle", lane, cycle + 1));
        end
        chunk = build_chunk[build];
        position = chunk_triangles[chunk] + 10 * lane_beat[lane];
        tri_valid[lane] = 1;
        tri_tag[lane] = 3'(build_tag[build]);
        tri_id[lane] = words[position];
        for (int word = 0; word < 9; word++) begin
            tri_data[lane][32 * word +: 32] = words[position + 1 + word];
        end
        tri_last[lane] = lane_beat[lane] == chunk_size[chunk] - 1;
    endfunction

    // Clocks from time, s_axi_aclk rising with every other clk edge
    initial begin
        real half;
        void'($value$plusargs("period_ns=%f", period_ns));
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
    bit reset_done = 0;

    initial begin
        bit stalled;
        logic [31:0] stalled_address;
        logic [511:0] stalled_data;
        int stretch;
        bit level;
        stalled = 0;
        stretch = 0;
        level = 1;
        forever begin
            @(posedge clk);
            if (reset_done) begin
                if ($isunknown(node_valid)) begin
                    fail("node_valid is unknown");
                end
                if (stalled && (node_valid !== 1 || node_addr !== stalled_address || node_data !== stalled_data)) begin
                    fail("node_valid, node_addr or node_data changed while node_ready was low");
                end
                if (node_valid === 1 && node_ready === 1) begin
                    check_line(node_addr, node_data);
                end
            end
            stalled = node_valid === 1 && node_ready !== 1;
            stalled_address = node_addr;
            stalled_data = node_data;

            // Alternate stretches of 1 to 200 cycles high and 1 to 80 low
            #(drive_delay);
            if (node_mode == NODE_TURNS) begin
                if (stretch == 0) begin
                    level = !level;
                    stretch = level ? $urandom_range(200, 1) : $urandom_range(80, 1);
                end
                stretch--;
                node_ready = level;
            end else begin
                node_ready = 1;
            end
        end
    end

    // Watchdog
    bit traffic_due = 0;

    initial begin
        forever begin
            @(posedge clk);
            if (cycle > cycle_limit) begin
                fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
                finish_run();
            end
            if (traffic_due && cycle - last_progress_edge > progress_limit) begin
                fail($sformatf("watchdog: no triangle or line for %0d cycles", progress_limit));
                for (int lane = 0; lane < 2; lane++) begin
                    note($sformatf("lane %0d: build %0d triangle %0d, tri%0d_ready %b", lane, lane_build[lane],
                                   lane_beat[lane], lane, tri_ready[lane]));
                end
                for (int build = 0; build < build_count; build++) begin
                    if (build_open(build)) begin
                        note($sformatf("%0d of %0d lines of %s arrived", build_received[build], build_lines(build),
                                       build_name(build)));
                    end
                end
                finish_run();
            end
            if (error_count > 100) begin
                note("stopping after 100 errors");
                finish_run();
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
        reset_done = 1;
        for (int waited = 0; waited < 64 && !(tri_ready[0] === 1 && tri_ready[1] === 1); waited++) begin
            @(posedge clk);
        end
        if (tri_ready[0] !== 1) begin
            fail("tri0_ready did not rise within 64 cycles of reset");
            finish_run();
        end
        lanes_present = tri_ready[1] === 1 ? 2 : 1;
        note($sformatf("both resets released, %0d lanes at the ports", lanes_present));
    endtask

    // Wait for every started build's lines, or for the port to fall quiet
    task automatic wait_lines(int quiet);
        longint last_count;
        longint quiet_since;
        last_count = lines_total;
        quiet_since = cycle;
        forever begin
            bit open;
            open = 0;
            for (int build = 0; build < build_count; build++) begin
                if (build_open(build)) begin
                    open = 1;
                end
            end
            if (!open) begin
                break;
            end
            if (lines_total != last_count) begin
                last_count = lines_total;
                quiet_since = cycle;
            end
            if (cycle - quiet_since > quiet) begin
                for (int build = 0; build < build_count; build++) begin
                    if (build_open(build)) begin
                        fail($sformatf("%0d of %0d lines of %s arrived", build_received[build], build_lines(build),
                                       build_name(build)));
                        build_abandoned[build] = 1;
                    end
                end
                break;
            end
            @(posedge clk);
        end
    endtask

    task automatic check_no_errors();
        logic [31:0] value;
        axi_read(ERROR_ADDRESS, value);
        if (value !== 0) begin
            fail($sformatf("ERROR reads %08h, no chunk was expected to raise an error", value));
        end
    endtask

    function automatic string edge_name(longint offset);
        return offset < 0 ? $sformatf("A%0d", offset) : $sformatf("A+%0d", offset);
    endfunction

    // descriptor_edge: a base written on, just before and just after the first triangle's edge
    task automatic edge_variant(int chunk, int field, int offset);
        int build;
        int other;
        int tag;
        longint performed;
        longint first_edge;
        logic [31:0] old_base;
        logic [31:0] new_base;
        string field_name;
        tag = 0;
        field_name = field == NODE_BASE ? "NODE_BASE" : "PRIM_BASE";

        // The chunk must use the new base only when the write lands before its edge
        build = new_build(chunk, 0, tag, $sformatf("%s written at %s", field_name, edge_name(offset)));
        other = new_build(chunk, 0, tag, $sformatf("the %s that the chunk must not use", field_name));
        if (field == NODE_BASE) begin
            old_base = offset < 0 ? build_node_base[other] : build_node_base[build];
            new_base = offset < 0 ? build_node_base[build] : build_node_base[other];
        end else begin
            old_base = offset < 0 ? build_prim_base[other] : build_prim_base[build];
            new_base = offset < 0 ? build_prim_base[build] : build_prim_base[other];
        end

        // Descriptor as it stands before the write, then settle
        for (int slot = ORIGIN_X; slot < EXTENT; slot++) begin
            axi_write(slot_address(tag, slot), descriptor_word(chunk, slot), performed);
        end
        axi_write(slot_address(tag, NODE_BASE), field == NODE_BASE ? old_base : build_node_base[build], performed);
        axi_write(slot_address(tag, PRIM_BASE), field == PRIM_BASE ? old_base : build_prim_base[build], performed);
        axi_write(slot_address(tag, EXTENT), ARMED | descriptor_word(chunk, EXTENT), performed);
        build_node_edge[build] = performed;
        build_prim_edge[build] = performed;
        repeat (10) @(posedge clk);
        if (tri_ready[0] !== 1) begin
            fail("tri0_ready is low with the lanes idle");
        end

        // Start the write, and plan the first triangle from the edge that will perform it
        fork
            begin
                longint done;
                axi_write(slot_address(tag, field), new_base, done);
            end
        join_none
        #0;
        wait (write_planned);
        first_edge = write_performed_edge - offset;
        if (field == NODE_BASE) begin
            build_node_edge[offset < 0 ? build : other] = write_performed_edge;
        end else begin
            build_prim_edge[offset < 0 ? build : other] = write_performed_edge;
        end
        lane_build[0] = build;
        lane_beat[0] = 0;
        lane_present_edge[0] = first_edge;
        lane_plan_edge[0] = first_edge;
        wait (build_started[build] || finished);
        wait (!write_busy);
        if (build_start_edge[build] != first_edge) begin
            fail($sformatf("first triangle taken at edge %0d, not at %0d", build_start_edge[build], first_edge));
        end
        if (write_performed_edge - build_start_edge[build] != offset) begin
            fail($sformatf("the %s write was performed at edge %0d, not at %s", field_name, write_performed_edge,
                           edge_name(offset)));
        end
        while (lane_build[0] >= 0) begin
            @(posedge clk);
        end
        wait_lines(600);
        $display("EDGE %s: first triangle taken at core edge A = %0d, write taken at register edge %0d and performed at register edge %0d (%s), %0d of %0d lines at the bases from %s the write",
                 field_name, build_start_edge[build], write_taken_edge, write_performed_edge,
                 edge_name(write_performed_edge - build_start_edge[build]), build_received[build], build_lines(build),
                 offset < 0 ? "after" : "before");
    endtask

    task automatic run_descriptor_edge();
        int chunk;
        traffic_due = 1;
        chunk = 0;
        for (int field = NODE_BASE; field <= PRIM_BASE; field++) begin
            for (int offset = -1; offset <= 2; offset++) begin
                note($sformatf("%s written at %s with chunk %0d", field == NODE_BASE ? "NODE_BASE" : "PRIM_BASE",
                               edge_name(offset), chunk));
                edge_variant(chunk % chunk_count, field, offset);
                chunk++;
            end
        end
        traffic_due = 0;
        check_no_errors();
    endtask

    // Streams of chunks on both lanes, each tag re-armed as its chunk starts
    task automatic stream_chunks();
        longint performed;
        int lanes_needed;
        lanes_needed = 1;
        for (int chunk = 0; chunk < chunk_count; chunk++) begin
            if (chunk_lane[chunk] == 1) begin
                lanes_needed = 2;
            end
        end
        if (lanes_present < lanes_needed) begin
            fail("the run needs two lanes and tri1_ready stayed low");
            finish_run();
        end

        // Builds in file order, four tags a lane
        for (int chunk = 0; chunk < chunk_count; chunk++) begin
            int lane;
            int build;
            lane = chunk_lane[chunk];
            build = new_build(chunk, lane, 4 * lane + lane_order[lane].size() % 4,
                              $sformatf("place %0d on lane %0d", lane_order[lane].size(), lane));
            build_place[build] = lane_order[lane].size();
            lane_order[lane].push_back(build);
        end

        // A fixed scene box is written once, so that only the bases change
        if (!split_origin) begin
            for (int tag = 0; tag < 8; tag++) begin
                for (int field = ORIGIN_X; field < EXTENT; field++) begin
                    axi_write(slot_address(tag, field), descriptor_word(0, field), performed);
                end
            end
        end

        // Arm the first four builds of each lane before traffic
        for (int place = 0; place < 4; place++) begin
            for (int lane = 0; lane < 2; lane++) begin
                if (place < lane_order[lane].size()) begin
                    write_descriptor(lane_order[lane][place], split_origin);
                end
            end
        end
        software_enabled = 1;
        last_progress_edge = cycle;
        traffic_due = 1;
        lane_auto = 1;
        note("traffic starts");
        while (lane_position[0] < lane_order[0].size() || lane_position[1] < lane_order[1].size()
               || lane_build[0] >= 0 || lane_build[1] >= 0) begin
            @(posedge clk);
        end
        note($sformatf("every chunk sent: %0d and %0d triangles", lane_accepted[0], lane_accepted[1]));
        wait_lines(4000);
        traffic_due = 0;
        while (software_jobs.size() != 0 || write_busy) begin
            @(posedge clk);
        end
        check_no_errors();
    endtask

    // descriptor_queue: chunks that follow a short one at once, two descriptors waiting for one lane
    task automatic run_descriptor_queue();
        stream_chunks();
        for (int lane = 0; lane < 2; lane++) begin
            $display("QUEUE lane %0d: %0d first triangles taken on the edge after the one before, %0d of them behind the %0d one-triangle chunks that waited for an idle lane",
                     lane, queued_pairs[lane], lead_pairs[lane], lead_count[lane]);
            if (lead_pairs[lane] == 0) begin
                fail($sformatf("no chunk on lane %0d followed a one-triangle chunk at once", lane));
            end
        end
    endtask

    // Average gap between chunk starts on each lane over a set of chunks
    function automatic real cycles_per_chunk(int lane, int group);
        longint first;
        longint last;
        int count;
        first = -1;
        last = -1;
        count = 0;
        for (int place = 0; place < lane_order[lane].size(); place++) begin
            int build;
            build = lane_order[lane][place];
            if (chunk_group[build_chunk[build]] == group && build_started[build]) begin
                if (first < 0) begin
                    first = build_start_edge[build];
                end
                last = build_start_edge[build];
                count++;
            end
        end
        return count > 1 ? real'(last - first) / (count - 1) : 0.0;
    endfunction

    // Chunk sets of the bubble runs
    function automatic string set_name(int group);
        case (test_name)
            "bubbles", "bubbles_records": begin
                case (group)
                    0: return "equal keys and clusters";
                    1: return "deep trees";
                    2: return "surface patches with pairs";
                    3: return "surface patches";
                    default: return $sformatf("set %0d", group);
                endcase
            end
            "capture": return group == 1 ? "keys for one capture port" : "surface patches";
            "capture_mix": return group == 1 ? "points with a dense corner" : "surface patches, points and strands";
            "jobs": return group == 1 ? "full chunks of small boxes" : "quad patches";
            "bubbles_burst": return "deep trees closing early";
            "jobs_held": return group == 1 ? "deep trees" : "equal keys and clusters";
            "encoder_waiting": return "node boxes waiting behind leaf writes";
            default: return $sformatf("set %0d", group);
        endcase
    endfunction

    // bubbles, bubbles_records, bubbles_burst, capture, capture_mix, jobs, encoder_waiting: every stop inside a chunk with node_ready high fails
    task automatic run_bubbles();
        int sets;
        count_bubbles = 1;
        stream_chunks();
        for (int lane = 0; lane < 2; lane++) begin
            if (bubble_length[lane] > 0) begin
                report_bubble(lane);
            end
        end
        sets = 0;
        for (int chunk = 0; chunk < chunk_count; chunk++) begin
            if (chunk_group[chunk] >= sets) begin
                sets = chunk_group[chunk] + 1;
            end
        end
        for (int group = 0; group < sets; group++) begin
            if (lanes_present == 2) begin
                $display("BUBBLES %s: %0d bubbles, %0d cycles, %0.1f and %0.1f cycles per chunk on lanes 0 and 1",
                         set_name(group), group_bubbles[group], group_bubble_cycles[group], cycles_per_chunk(0, group),
                         cycles_per_chunk(1, group));
            end else begin
                $display("BUBBLES %s: %0d bubbles, %0d cycles, %0.1f cycles per chunk on lane 0", set_name(group),
                         group_bubbles[group], group_bubble_cycles[group], cycles_per_chunk(0, group));
            end
        end
        if (bubble_count > 0) begin
            $display("BUBBLES first at %s", first_bubble);
            fail($sformatf("%0d bubbles (%0d cycles) inside chunks with node_ready high", bubble_count,
                           bubble_cycles));
        end
    endtask

    // rate: steady rate over whole pairs of gaps, after the first two gaps
    task automatic run_rate();
        real total;
        count_bubbles = 1;
        stream_chunks();
        total = 0.0;
        for (int lane = 0; lane < 2; lane++) begin
            string text;
            longint span;
            int gaps;
            int triangles;
            text = "";
            for (int place = 1; place < lane_starts[lane].size(); place++) begin
                text = {text, $sformatf(" %0d", lane_starts[lane][place] - lane_starts[lane][place - 1])};
            end
            $display("GAPS lane %0d:%s", lane, text);
            gaps = lane_starts[lane].size() - 3;
            gaps -= gaps % 2;
            if (gaps < 2) begin
                fail($sformatf("lane %0d started %0d chunks, too few to measure", lane, lane_starts[lane].size()));
                continue;
            end
            span = lane_starts[lane][2 + gaps] - lane_starts[lane][2];
            triangles = 0;
            for (int place = 2; place < 2 + gaps; place++) begin
                int build;
                build = lane_order[lane][place + 1];
                triangles += chunk_size[build_chunk[lane_order[lane][place]]];
                if (build_waited[build]) begin
                    fail($sformatf("lane %0d waited for software before place %0d, inside the measured gaps", lane,
                                   place + 1));
                end
            end
            note($sformatf("lane %0d: %0d triangles over %0d gaps from place 2 in %0d cycles, %0.1f per kcycle",
                           lane, triangles, gaps, span, 1000.0 * triangles / span));
            total += 1000.0 * triangles / span;
        end
        if (bubble_count > 0) begin
            note($sformatf("%0d bubbles in %0d cycles", bubble_count, bubble_cycles));
        end
        $display("FIGURE rate_per_kcycle %0d", longint'($floor(total)));
        if (total < RATE_GOAL) begin
            fail($sformatf("sustained rate %0.1f triangles per kcycle is below %0.0f", total, RATE_GOAL));
        end
    endtask

    // Report and stop
    task automatic finish_run();
        if (finished) begin
            return;
        end
        for (int lane = 0; lane < 2; lane++) begin
            if (bubble_length[lane] > 0) begin
                report_bubble(lane);
            end
        end
        $display("CHUNKS %0d builds started, %0d lines taken, %0d triangles, %0d first triangles taken as the lane stopped",
                 count_started(), lines_total, lane_accepted[0] + lane_accepted[1], held_firsts);
        $display("FIGURE cycles %0d", cycle);
        finished = 1;
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
            $error("testbench found %0d errors", error_count);
        end
        $finish;
    endtask

    function automatic int count_started();
        int total;
        total = 0;
        for (int build = 0; build < build_count; build++) begin
            total += build_started[build];
        end
        return total;
    endfunction

    // Run one test
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_path));
        void'($urandom(seed));
        drive_delay = period_ns / 4.0;
        control_delay = period_ns / 8.0;
        $display("amla_dual_tb: test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);
        case (test_name)
            "descriptor_edge": begin
            end
            "jobs_held": begin
                node_mode = NODE_TURNS;
            end
            "descriptor_held", "descriptor_queue": begin
                node_mode = NODE_TURNS;
                count_bubbles = 1;
                split_origin = 0;
                shuffle_bases = 1;
                queue_leads = test_name == "descriptor_queue";
            end
            "bubbles", "bubbles_records", "bubbles_burst", "capture", "capture_mix", "jobs", "encoder_waiting",
            "rate": begin
            end
            default: begin
                fail($sformatf("unknown test '%s'", test_name));
                finish_run();
            end
        endcase
        if (case_path == "") begin
            fail("no case file given with +cases");
            finish_run();
        end
        load_cases(case_path);
        // long runs get a thousand cycles a chunk
        if (longint'(chunk_count) * 1000 > cycle_limit) begin
            cycle_limit = longint'(chunk_count) * 1000;
        end
        reset_both();
        case (test_name)
            "descriptor_edge": run_descriptor_edge();
            "descriptor_held", "jobs_held": stream_chunks();
            "descriptor_queue": run_descriptor_queue();
            "bubbles", "bubbles_records", "bubbles_burst", "capture", "capture_mix", "jobs", "encoder_waiting":
                run_bubbles();
            "rate": run_rate();
            default: begin
            end
        endcase
        finish_run();
    end

endmodule
