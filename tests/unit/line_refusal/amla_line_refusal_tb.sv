// Line refusal testbench
`timescale 1ns/1ps

module amla_line_refusal_tb;

    localparam int MAXIMUM_BEATS = 16384;
    localparam int MAXIMUM_LINES = 8192;
    localparam int MAXIMUM_IDS = 16384;
    localparam int MAXIMUM_ROUNDS = 64;
    localparam int HELD_OFF_WINDOW = 64;

    // Core clock, and the register clock rising on every other core edge
    logic clk = 1'b0;
    logic s_axi_aclk = 1'b0;

    always begin
        #0.357;
        clk = 1'b1;
        s_axi_aclk = !s_axi_aclk;
        #0.357;
        clk = 1'b0;
    end

    logic         rst_n;
    logic         tri0_valid;
    logic         tri0_ready;
    logic         tri0_last;
    logic [2:0]   tri0_tag;
    logic [31:0]  tri0_id;
    logic [287:0] tri0_data;
    logic         tri1_valid;
    logic         tri1_ready;
    logic         tri1_last;
    logic [2:0]   tri1_tag;
    logic [31:0]  tri1_id;
    logic [287:0] tri1_data;
    logic         node_valid;
    logic         node_ready;
    logic [31:0]  node_addr;
    logic [511:0] node_data;
    logic         s_axi_aresetn;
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
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

`ifdef AMLA_LANES
    amla_bvh #(.LANES(`AMLA_LANES)) dut (.*);
`else
    amla_bvh dut (.*);
`endif

    // Scenario from the runner
    string        folder;
    int           round_count;
    int           beat_total [2];
    int           line_total;
    int           write_total;
    int           read_total;
    int           id_total;
    int           drop_percent;
    int           gap_percent;
    int           hold_length;
    int           hold_every;
    logic [159:0] rounds [MAXIMUM_ROUNDS];
    logic [63:0]  writes [MAXIMUM_ROUNDS * 64];
    logic [63:0]  reads [MAXIMUM_ROUNDS * 16];
    logic [323:0] beats0 [MAXIMUM_BEATS];
    logic [323:0] beats1 [MAXIMUM_BEATS];
    logic [547:0] lines [MAXIMUM_LINES];
    logic [31:0]  ids [MAXIMUM_IDS];

    int errors;
    longint edge_count;

    task automatic fail(string message);
        errors++;
        $display("refusal: ERROR edge %0d: %s", edge_count, message);
    endtask

    always @(posedge clk) begin
        edge_count++;
    end

    // Expected lines and IDs by address and value
    int line_of [logic [31:0]];
    int taken_count [logic [31:0]];
    int id_count [logic [31:0]];

    // Node port
    // node_ready is driven at the falling edge and a line shown then is taken at the next rising edge. Drops
    // are single cycles, holds are long and periodic, and the run counts how long node_ready has stayed high
    // before each edge.
    int ready_run;
    int received;
    int alternations;
    int last_lane;
    int round_lines;

    always @(negedge clk) begin
        if (hold_length > 0 && edge_count % hold_every < hold_length) begin
            node_ready = 1'b0;
        end else if (drop_percent > 0 && node_ready && $urandom_range(0, 99) < drop_percent) begin
            node_ready = 1'b0;
        end else begin
            node_ready = 1'b1;
        end
        ready_run = node_ready ? ready_run + 1 : 0;

        if (node_valid === 1'b1 && node_ready) begin
            take_line(node_addr, node_data);
        end
    end

    task automatic take_line(logic [31:0] address, logic [511:0] data);
        int line;
        int lane;
        received++;
        if (!line_of.exists(address)) begin
            fail($sformatf("line at %h was not expected", address));
            return;
        end
        line = line_of[address];
        taken_count[address]++;
        if (taken_count[address] > 1) begin
            fail($sformatf("line at %h taken %0d times", address, taken_count[address]));
        end
        if (data !== lines[line][511:0]) begin
            fail($sformatf("line at %h differs from the model", address));
        end
        lane = lines[line][545];
        if (received > 1 && lane != last_lane) begin
            alternations++;
        end
        last_lane = lane;
        round_lines++;

        // Count every primitive ID that the line carries
        if (lines[line][544]) begin
            for (int place = 0; place < 16; place++) begin
                logic [31:0] identity;
                identity = data[32 * place +: 32];
                if (identity != 32'd0) begin
                    id_count[identity]++;
                end
            end
        end
    endtask

    // Triangle ports
    // A beat shown at a falling edge with ready high is taken at the next rising edge, since ready is a register.
    // Inside a chunk the beats follow each other with valid held high, so every low ready there is a bubble.
    int next_beat [2];
    int end_beat [2];
    bit in_chunk [2];
    bit shown [2];
    bit ready_seen [2];
    int bubbles [2];
    int held_off_bubbles [2];

    function automatic logic [323:0] beat_of(int lane, int index);
        return lane == 0 ? beats0[index] : beats1[index];
    endfunction

    always @(negedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            logic ready;
            logic taken;
            logic [323:0] beat;
            ready = lane == 0 ? tri0_ready : tri1_ready;

            // Advance past the beat taken at the last rising edge
            taken = shown[lane] && ready_seen[lane];
            if (taken) begin
                beat = beat_of(lane, next_beat[lane]);
                in_chunk[lane] = !beat[323];
                next_beat[lane]++;
            end

            // Leave a gap before a new beat now and then, but keep a refused beat shown
            if (taken || !shown[lane]) begin
                shown[lane] = next_beat[lane] < end_beat[lane] && !(gap_percent > 0 && $urandom_range(0, 99) < gap_percent);
            end
            beat = shown[lane] ? beat_of(lane, next_beat[lane]) : '0;
            if (lane == 0) begin
                tri0_valid = shown[lane];
                {tri0_last, tri0_tag, tri0_id, tri0_data} = beat;
            end else begin
                tri1_valid = shown[lane];
                {tri1_last, tri1_tag, tri1_id, tri1_data} = beat;
            end
            ready_seen[lane] = ready === 1'b1;

            // Judge a bubble by the node port's recent history
            if (shown[lane] && in_chunk[lane] && !ready_seen[lane]) begin
                if (ready_run > HELD_OFF_WINDOW) begin
                    bubbles[lane]++;
                    fail($sformatf("bubble in lane %0d before beat %0d, node_ready high for %0d cycles", lane,
                                   next_beat[lane], ready_run));
                end else begin
                    held_off_bubbles[lane]++;
                end
            end
        end
    end

    // Register accesses, driven just after the falling edge of the register clock
    task automatic settle();
        @(negedge s_axi_aclk);
        #0.1;
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data);
        settle();
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        s_axi_wvalid  = 1'b1;
        while (s_axi_awvalid || s_axi_wvalid) begin
            logic address_taken;
            logic data_taken;
            address_taken = s_axi_awvalid && s_axi_awready;
            data_taken = s_axi_wvalid && s_axi_wready;
            settle();
            if (address_taken) s_axi_awvalid = 1'b0;
            if (data_taken) s_axi_wvalid = 1'b0;
        end
        while (!s_axi_bvalid) settle();
        settle();
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data);
        settle();
        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;
        while (!s_axi_arready) settle();
        settle();
        s_axi_arvalid = 1'b0;
        while (!s_axi_rvalid) settle();
        data = s_axi_rdata;
        settle();
    endtask

    // Watchdog
    initial begin
        int limit;
        limit = 400000;
        void'($value$plusargs("cycles=%d", limit));
        repeat (limit) @(posedge clk);
        fail($sformatf("watchdog after %0d cycles with %0d lines received", limit, received));
        $display("REFUSAL FAIL");
        $display("0 passed, 1 failed");
        $finish;
    end

    initial begin
        int write;
        int read;
        int first_line;
        logic [31:0] data;

        errors = 0;
        received = 0;
        alternations = 0;
        drop_percent = 0;
        gap_percent = 0;
        hold_length = 0;
        hold_every = 4000;
        ready_run = 0;
        node_ready = 1'b1;
        void'($value$plusargs("folder=%s", folder));
        void'($value$plusargs("rounds=%d", round_count));
        void'($value$plusargs("drop=%d", drop_percent));
        void'($value$plusargs("gap=%d", gap_percent));
        void'($value$plusargs("hold=%d", hold_length));
        void'($value$plusargs("hold_every=%d", hold_every));
        void'($value$plusargs("lines=%d", line_total));
        void'($value$plusargs("ids=%d", id_total));
        $readmemh({folder, "/rounds.hex"}, rounds);
        $readmemh({folder, "/writes.hex"}, writes);
        $readmemh({folder, "/reads.hex"}, reads);
        $readmemh({folder, "/beats0.hex"}, beats0);
        $readmemh({folder, "/beats1.hex"}, beats1);
        $readmemh({folder, "/lines.hex"}, lines);
        $readmemh({folder, "/ids.hex"}, ids);
        for (int line = 0; line < line_total; line++) begin
            line_of[lines[line][543:512]] = line;
        end

        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        scan_en = 1'b0;
        scan_in = 16'd0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        repeat (8) @(negedge clk);
        if (tri0_ready !== 1'b1 || tri1_ready !== 1'b1) begin
            fail("both triangle ports must be ready after reset");
        end

        write = 0;
        read = 0;
        for (int round = 0; round < round_count; round++) begin
            int writes_now;
            int reads_now;
            int lines_now;
            writes_now = rounds[round][31:0];
            reads_now  = rounds[round][63:32];
            lines_now  = rounds[round][159:128];

            // Arm the round's tags, then let both lanes send their chunks back to back
            for (int step = 0; step < writes_now; step++) begin
                axi_write(writes[write][43:32], writes[write][31:0]);
                write++;
            end
            round_lines = 0;
            @(negedge clk);
            end_beat[0] += rounds[round][95:64];
            end_beat[1] += rounds[round][127:96];
            $display("refusal: round %0d: %0d and %0d triangles, %0d lines expected", round,
                     rounds[round][95:64], rounds[round][127:96], lines_now);
            while (round_lines < lines_now || next_beat[0] < end_beat[0] || next_beat[1] < end_beat[1]) begin
                @(negedge clk);
            end

            // Wait for every done event, then check the status and clear it
            repeat (40) @(negedge clk);
            for (int step = 0; step < reads_now; step++) begin
                axi_read(reads[read][43:32], data);
                if (data !== reads[read][31:0]) begin
                    fail($sformatf("register %h reads %h, expected %h", reads[read][43:32], data,
                                   reads[read][31:0]));
                end
                read++;
            end
            axi_write(12'h008, 32'hFF);
        end
        repeat (40) @(negedge clk);

        // Every primitive ID exactly once
        begin
            int lost;
            int duplicated;
            lost = 0;
            duplicated = 0;
            for (int index = 0; index < id_total; index++) begin
                int count;
                count = id_count.exists(ids[index]) ? id_count[ids[index]] : 0;
                if (count == 0) begin
                    lost++;
                end else if (count > 1) begin
                    duplicated++;
                end
            end
            if (lost > 0 || duplicated > 0) begin
                fail($sformatf("%0d of %0d primitive IDs lost and %0d duplicated", lost, id_total, duplicated));
            end
            if (id_count.num() != id_total) begin
                fail($sformatf("%0d distinct IDs seen, %0d expected", id_count.num(), id_total));
            end
        end
        for (int line = 0; line < line_total; line++) begin
            if (!taken_count.exists(lines[line][543:512])) begin
                fail($sformatf("line at %h never taken", lines[line][543:512]));
            end
        end

        $display("refusal: %0d lines taken, lanes alternated %0d times", received, alternations);
        $display("refusal: bubbles with node_ready high: %0d and %0d, after a drop: %0d and %0d", bubbles[0],
                 bubbles[1], held_off_bubbles[0], held_off_bubbles[1]);
        $display("refusal: %0d errors", errors);
        if (errors == 0) begin
            $display("REFUSAL PASS");
            $display("1 passed, 0 failed");
        end else begin
            $display("REFUSAL FAIL");
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
