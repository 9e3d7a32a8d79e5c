// Core reset sweep testbench
`timescale 1ns/1ps

module amla_reset_sweep_tb;

    // case store sizes
    localparam int WORD_LIMIT = 1 << 21;
    localparam int RECORD_LIMIT = 512;
    localparam logic [31:0] MAGIC = 32'h414D4C41;

    // record flags that need the locked testbench's scheduling
    localparam int SPECIAL_FLAGS = 2 | 4 | 8 | 16;

    // register map
    localparam logic [11:0] DONE_ADDRESS = 12'h008;
    localparam logic [11:0] ERROR_ADDRESS = 12'h00C;
    localparam int EXTENT = 3;
    localparam int PRIM_BASE = 5;
    localparam int COUNT = 6;
    localparam logic [31:0] ARMED = 32'h8000_0000;

    // Tags 0 to 6 carry builds in turn
    localparam int BUILD_TAGS = 7;

    // Run settings
    string case_name = "mixed";
    string case_path = "";
    real period_ns = 0.625;
    real drive_delay;
    real control_delay;
    int seed = 1;
    int trials = 24;
    int span = 400;
    int longest_low = 3;
    int minimum_size = 1;
    longint cycle_limit = 400000;

    // Clocks and edge count
    logic clk = 0;
    logic s_axi_aclk = 0;
    logic rst_n = 0;
    logic s_axi_aresetn = 0;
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

    // Ports
    logic         tri_valid = 0;
    logic         tri_ready;
    logic         tri_last = 0;
    logic [2:0]   tri_tag = 0;
    logic [31:0]  tri_id = 0;
    logic [287:0] tri_data = 0;
    logic         other_ready;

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

    logic [15:0]  scan_out;

    amla_bvh dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .tri0_valid    (tri_valid),
        .tri0_ready    (tri_ready),
        .tri0_last     (tri_last),
        .tri0_tag      (tri_tag),
        .tri0_id       (tri_id),
        .tri0_data     (tri_data),
        .tri1_valid    (1'b0),
        .tri1_ready    (other_ready),
        .tri1_last     (1'b0),
        .tri1_tag      (3'd0),
        .tri1_id       (32'd0),
        .tri1_data     (288'd0),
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
        .scan_en       (1'b0),
        .scan_in       (16'd0),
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

    // Case records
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
    int rec_received [RECORD_LIMIT];
    int usable [$];
    int long_records [$];

    // Expected lines by address, and which have arrived
    int line_owner [logic [31:0]];
    bit line_seen [logic [31:0]];

    // Progress shared between the processes
    bit checking = 0;
    bit sending = 0;
    bit stop_sending = 0;
    longint first_beat_edge = -1;
    int beats_taken = 0;
    int lines_taken = 0;
    int builds_checked = 0;
    int resets_applied = 0;
    int next_tag = 0;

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
            rec_received[record] = 0;
            if (rec_size[record] < 1 || rec_size[record] > 256) begin
                fail($sformatf("case record %0d is malformed", record));
                return 0;
            end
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

        // Keep the chunks that build on their own
        for (int record = 0; record < record_count; record++) begin
            if ((rec_flags[record] & SPECIAL_FLAGS) == 0 && rec_errors[record] == 0) begin
                usable.push_back(record);
                if (rec_size[record] >= minimum_size) begin
                    long_records.push_back(record);
                end
            end
        end
        if (usable.size() == 0 || long_records.size() == 0) begin
            fail($sformatf("%s has no chunk that builds alone with at least %0d triangles", path, minimum_size));
            finish_run();
        end
        note($sformatf("loaded %0d records from %s, %0d build alone, %0d of them with %0d triangles or more",
                       record_count, path, usable.size(), long_records.size(), minimum_size));
    endtask

    // Expected lines
    function automatic void register_lines(int record);
        rec_received[record] = 0;
        for (int line = 0; line < rec_line_total[record]; line++) begin
            logic [31:0] address;
            address = words[rec_lines[record] + 17 * line];
            line_owner[address] = record * 1024 + line;
            line_seen[address] = 0;
        end
    endfunction

    function automatic void release_lines(int record);
        for (int line = 0; line < rec_line_total[record]; line++) begin
            logic [31:0] address;
            address = words[rec_lines[record] + 17 * line];
            line_owner.delete(address);
            line_seen.delete(address);
        end
    endfunction

    function automatic void check_line(logic [31:0] address, logic [511:0] data);
        int record;
        int position;
        lines_taken++;
        if ($isunknown(address) || $isunknown(data)) begin
            fail($sformatf("node line with unknown bits at %08h", address));
            return;
        end
        if (!line_owner.exists(address)) begin
            fail($sformatf("line at %08h belongs to no build in flight", address));
            return;
        end
        if (line_seen[address]) begin
            fail($sformatf("line at %08h taken twice", address));
            return;
        end
        record = line_owner[address] / 1024;
        position = rec_lines[record] + 17 * (line_owner[address] % 1024) + 1;
        for (int word = 0; word < 16; word++) begin
            if (data[32 * word +: 32] !== words[position + word]) begin
                fail($sformatf("line of record %0d at %08h: word %0d is %08h, expected %08h", record, address, word,
                               data[32 * word +: 32], words[position + word]));
                break;
            end
        end
        line_seen[address] = 1;
        rec_received[record]++;
    endfunction

    // Node port and control outputs, judged once the first reset has acted
    bit reset_sampled = 0;

    always @(posedge clk) begin
        if (checking) begin
            if ($isunknown({tri_ready, other_ready, node_valid})) begin
                fail("a control output is unknown");
            end
            if (reset_sampled && (tri_ready !== 1'b0 || node_valid !== 1'b0)) begin
                fail("tri0_ready or node_valid is high after an edge that sampled rst_n low");
            end
            if (node_valid === 1'b1 && node_ready) begin
                check_line(node_addr, node_data);
            end
        end
        reset_sampled = !rst_n;
    end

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

    // Watchdog
    initial begin
        forever begin
            @(posedge clk);
            if (cycle > cycle_limit) begin
                fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
                finish_run();
            end
            if (error_count > 20) begin
                note("stopping after 20 errors");
                finish_run();
            end
        end
    end

    // Software: descriptor and arming
    function automatic logic [11:0] slot_address(int tag, int field);
        return 12'h100 + 12'(32 * tag) + 12'(4 * field);
    endfunction

    task automatic arm_record(int record, int tag);
        for (int field = 0; field <= PRIM_BASE; field++) begin
            if (field != EXTENT) begin
                axi.write(slot_address(tag, field), words[rec_word[record] + 1 + field]);
            end
        end
        axi.write(slot_address(tag, EXTENT), words[rec_word[record] + 1 + EXTENT] | ARMED);
        register_lines(record);
        repeat (4) @(posedge clk);
    endtask

    // Present one chunk on lane 0 until it is sent or stopped
    task automatic send_chunk(int record, int tag);
        int beat;
        beat = 0;
        sending = 1;
        first_beat_edge = -1;
        #(drive_delay);
        while (beat < rec_size[record] && !stop_sending) begin
            int position;
            position = rec_triangles[record] + 10 * beat;
            tri_valid = 1;
            tri_tag = 3'(tag);
            tri_id = words[position];
            for (int word = 0; word < 9; word++) begin
                tri_data[32 * word +: 32] = words[position + 1 + word];
            end
            tri_last = beat == rec_size[record] - 1;
            @(posedge clk);
            if (tri_ready === 1'b1) begin
                if (beat == 0) begin
                    first_beat_edge = cycle;
                end
                beat++;
                beats_taken++;
            end
            #(drive_delay);
        end
        tri_valid = 0;
        tri_last = 0;
        sending = 0;
    endtask

    function automatic int take_tag();
        int tag;
        tag = next_tag;
        next_tag = (next_tag + 1) % BUILD_TAGS;
        return tag;
    endfunction

    // Build one chunk to the end and check its lines, done flag and count
    task automatic build_and_check(int record, string why);
        int tag;
        longint waited;
        logic [31:0] value;
        tag = take_tag();
        arm_record(record, tag);
        note($sformatf("%s: record %0d on tag %0d, %0d triangles, %0d lines", why, record, tag, rec_size[record],
                       rec_line_total[record]));
        stop_sending = 0;
        send_chunk(record, tag);
        waited = 0;
        while (rec_received[record] < rec_line_total[record] && waited < 20000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 20000) begin
            fail($sformatf("record %0d gave %0d of %0d lines", record, rec_received[record], rec_line_total[record]));
            return;
        end

        // Wait for the done flag of the tag, then clear it
        value = 0;
        waited = 0;
        while (!value[tag] && waited < 200) begin
            axi.read(DONE_ADDRESS, value);
            waited++;
        end
        if (!value[tag]) begin
            fail($sformatf("DONE never showed tag %0d for record %0d", tag, record));
        end
        axi.write(DONE_ADDRESS, value);
        axi.read(slot_address(tag, COUNT), value);
        if (value[8:0] != 9'(rec_nodes[record])) begin
            fail($sformatf("COUNT of tag %0d reads %0d, expected %0d for record %0d", tag, value[8:0],
                           rec_nodes[record], record));
        end
        axi.read(ERROR_ADDRESS, value);
        if (value != 0) begin
            fail($sformatf("ERROR reads %08h after record %0d", value, record));
        end
        release_lines(record);
        builds_checked++;
    endtask

    // Start a chunk, assert rst_n alone at the chosen edge after its first triangle, then release it
    task automatic reset_in_chunk(int record, int offset, int low_cycles);
        int tag;
        longint waited;
        tag = take_tag();
        arm_record(record, tag);
        stop_sending = 0;
        fork
            send_chunk(record, tag);
        join_none
        waited = 0;
        while (first_beat_edge < 0 && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        if (first_beat_edge < 0) begin
            fail($sformatf("record %0d was never started on tag %0d", record, tag));
            stop_sending = 1;
            wait (!sending);
            release_lines(record);
            return;
        end
        while (cycle < first_beat_edge + offset) begin
            @(posedge clk);
        end

        // Stop the chunk in the cycle that rst_n falls
        #(control_delay);
        stop_sending = 1;
        tri_valid = 0;
        rst_n = 0;
        resets_applied++;
        note($sformatf({"rst_n low for %0d cycles, %0d edges after the first triangle of record %0d ",
                        "(%0d triangles, %0d of %0d lines taken)"}, low_cycles, offset, record, rec_size[record],
                       rec_received[record], rec_line_total[record]));
        repeat (low_cycles) @(posedge clk);
        #(control_delay);
        rst_n = 1;
        wait (!sending);

        // Abandon the chunk, and take the flags of anything that finished before the reset
        repeat (4) @(posedge clk);
        waited = 0;
        while (tri_ready !== 1'b1 && waited < 64) begin
            @(posedge clk);
            waited++;
        end
        if (tri_ready !== 1'b1) begin
            fail("tri0_ready did not rise within 64 cycles of rst_n rising");
        end
        release_lines(record);
        axi.write(DONE_ADDRESS, 32'hFF);
        axi.write(ERROR_ADDRESS, 32'hFFFF_FFFF);
    endtask

    task automatic finish_run();
        if (finished) begin
            return;
        end
        note($sformatf("%0d resets, %0d builds checked, %0d triangles and %0d lines taken", resets_applied,
                       builds_checked, beats_taken, lines_taken));
        if (axi.errors != 0) begin
            fail($sformatf("AXI master: %s", axi.first_error));
        end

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
        void'($value$plusargs("trials=%d", trials));
        void'($value$plusargs("span=%d", span));
        void'($value$plusargs("low=%d", longest_low));
        void'($value$plusargs("min_size=%d", minimum_size));
        void'($urandom(seed));
        drive_delay = period_ns / 4.0;
        control_delay = period_ns / 8.0;
        axi.drive_delay = drive_delay;
        $display("%s", $sformatf({"amla_reset_sweep_tb: case %s, %0d resets over %0d edges after a first triangle, ",
                  "rst_n low 1 to %0d cycles, chunks of %0d triangles or more, seed %0d"}, case_name, trials, span, longest_low,
                 minimum_size, seed));
        if (case_path == "") begin
            case_path = {"tests/cases/", case_name, ".hex"};
        end
        load_cases(case_path);

        // Reset both domains, then release them together
        repeat (16) @(posedge clk);
        wait (cycle % 2 == 1);
        #(control_delay);
        rst_n = 1;
        s_axi_aresetn = 1;
        repeat (4) @(posedge clk);
        checking = 1;
        for (int waited = 0; waited < 64 && tri_ready !== 1'b1; waited++) begin
            @(posedge clk);
        end
        if (tri_ready !== 1'b1) begin
            fail("tri0_ready did not rise within 64 cycles of reset");
            finish_run();
        end

        // Sweep the reset edge over the chunk, the sorter and the build, each followed by two checked builds
        for (int trial = 0; trial < trials; trial++) begin
            int record;
            int offset;
            int low_cycles;
            record = long_records[(trial + seed) % long_records.size()];
            offset = (trial * span) / trials + $urandom_range(span / trials);
            low_cycles = trial % 2 == 0 ? 1 : $urandom_range(longest_low, 1);
            reset_in_chunk(record, offset, low_cycles);
            build_and_check(usable[(2 * trial + seed) % usable.size()], "after reset");
            build_and_check(long_records[(trial + seed + 1) % long_records.size()], "after reset");
        end
        repeat (50) @(posedge clk);
        if (node_valid !== 1'b0) begin
            fail("node_valid is still high after the last build");
        end
        $display("FIGURE cycles %0d", cycle);
        finish_run();
    end

endmodule
