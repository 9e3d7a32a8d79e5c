// Node arbiter unit testbench
module amla_node_arbiter_tb;

    localparam int LANES = 2;
    localparam int LINES = 3000;

    logic clk = 1'b0;
    logic reset;
    logic quiet;

    always #5 clk = !clk;

    logic         head_valid [LANES];
    logic [31:0]  head_address [LANES];
    logic [511:0] head_data [LANES];
    logic         head_build_last [LANES];
    logic [8:0]   head_count [LANES];
    logic         head_take [LANES];
    logic         node_valid;
    logic         node_ready;
    logic [31:0]  node_addr;
    logic [511:0] node_data;
    logic         done_valid [LANES];
    logic [8:0]   done_count;

    amla_node_arbiter #(.LANES(LANES)) dut (.*);

    // Sources that keep a line offered until it is taken
    int sent [LANES];
    int received [LANES];
    int dones [LANES];
    int errors;
    int ready_percent;
    int offer_percent;

    function automatic logic [31:0] address_of(int lane, int line);
        return {lane[3:0], line[21:0], 6'd0};
    endfunction

    function automatic logic is_last(int line);
        return line % 5 == 4;
    endfunction

    for (genvar lane = 0; lane < LANES; lane++) begin : g_source
        always_comb begin
            head_address[lane]    = address_of(lane, sent[lane]);
            head_data[lane]       = {16{address_of(lane, sent[lane]) ^ 32'hA5A5_0000}};
            head_build_last[lane] = is_last(sent[lane]);
            head_count[lane]      = 9'(sent[lane] + lane);
        end

        always @(posedge clk) begin
            if (reset) begin
                head_valid[lane] <= 1'b0;
            end else if (head_take[lane] || !head_valid[lane]) begin
                if (head_take[lane]) begin
                    sent[lane] = sent[lane] + 1;
                end
                head_valid[lane] <= sent[lane] < LINES && $urandom_range(0, 99) < offer_percent;
            end
        end
    end

    // Check the port: order per lane, no loss, no repeat, data held while stalled
    logic         held_valid;
    logic [31:0]  held_address;
    logic [511:0] held_data;
    logic         expect_done [LANES];
    logic [8:0]   expect_count [LANES];

    always @(posedge clk) begin
        if (!reset) begin
            if (held_valid && (!node_valid || node_addr !== held_address || node_data !== held_data)) begin
                $error("line changed while the port held it off");
                errors++;
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (done_valid[lane] !== expect_done[lane] || (expect_done[lane] && done_count !== expect_count[lane])) begin
                    $error("lane %0d done %b count %0d, expected %b %0d", lane, done_valid[lane], done_count,
                           expect_done[lane], expect_count[lane]);
                    errors++;
                end
                if (done_valid[lane]) begin
                    dones[lane]++;
                end
                expect_done[lane] = 1'b0;
            end
            if (node_valid && node_ready) begin
                int lane;
                int line;
                lane = int'(node_addr[31:28]);
                line = int'(node_addr[27:6]);
                if (line != received[lane] || node_data !== {16{node_addr ^ 32'hA5A5_0000}}) begin
                    $error("lane %0d line %0d arrived, expected %0d", lane, line, received[lane]);
                    errors++;
                end
                received[lane] = line + 1;
                expect_done[lane] = is_last(line);
                expect_count[lane] = 9'(line + lane);
            end
            held_valid   <= node_valid && !node_ready;
            held_address <= node_addr;
            held_data    <= node_data;
        end
        node_ready <= $urandom_range(0, 99) < ready_percent;
    end

    initial begin
        errors = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            sent[lane] = 0;
            received[lane] = 0;
            dones[lane] = 0;
            expect_done[lane] = 1'b0;
        end
        held_valid = 1'b0;
        ready_percent = 60;
        offer_percent = 85;
        reset = 1'b1;
        quiet = 1'b0;
        node_ready = 1'b0;
        repeat (3) @(posedge clk);
        reset = 1'b0;
        $display("arbiter: random node_ready");
        repeat (2 * LINES) @(posedge clk);
        $display("arbiter: node_ready held high, both lanes always offering");
        ready_percent = 100;
        offer_percent = 100;
        repeat (20) @(posedge clk);
        begin
            int taken_before;
            taken_before = received[0] + received[1];
            repeat (200) @(posedge clk);
            if (received[0] + received[1] - taken_before != 200) begin
                $error("%0d lines in 200 cycles", received[0] + received[1] - taken_before);
                errors++;
            end
        end
        repeat (LINES) @(posedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
            if (received[lane] != LINES || dones[lane] != LINES / 5) begin
                $error("lane %0d: %0d lines and %0d done events of %0d", lane, received[lane], dones[lane], LINES);
                errors++;
            end
        end
        $display("arbiter: %0d and %0d lines, %0d errors", received[0], received[1], errors);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
