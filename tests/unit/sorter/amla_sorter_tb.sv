// Sorter unit testbench
`timescale 1ns / 1ps

module amla_sorter_tb;

    localparam int LATENCY_LIMIT = 22;

    localparam int RANDOM = 0;
    localparam int SORTED = 1;
    localparam int REVERSE = 2;
    localparam int EQUAL = 3;
    localparam int FEW = 4;
    localparam int SAWTOOTH = 5;
    localparam int PATTERNS = 6;

    int boundary_lengths [11] = '{31, 32, 33, 63, 64, 65, 127, 128, 129, 200, 255};
    int latency_lengths [14] = '{1, 2, 3, 4, 8, 16, 32, 33, 64, 100, 128, 129, 200, 256};

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        in_valid = 1'b0;
    logic [29:0] in_key = '0;
    logic [7:0]  in_index = '0;
    logic        in_last = 1'b0;
    logic        out_valid;
    logic [29:0] out_key;
    logic [7:0]  out_index;
    logic        out_last;

    amla_sorter u_sorter (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (in_valid),
        .in_key    (in_key),
        .in_index  (in_index),
        .in_last   (in_last),
        .out_valid (out_valid),
        .out_key   (out_key),
        .out_index (out_index),
        .out_last  (out_last)
    );

    always #0.357 clk = ~clk;

    // Scoreboard state
    logic [38:0] expected [$];
    bit          chunk_gapless [$];
    bit          chunk_timed [$];
    int          last_in_cycle [$];
    int          cycle = 0;
    int          failures = 0;
    int          chunks_sent = 0;
    int          chunks_checked = 0;
    int          entries_checked = 0;
    int          worst_latency = 0;
    int          chunk_latency = 0;
    int          group_failures = 0;
    int          groups_passed = 0;
    int          groups_failed = 0;
    bit          output_open = 1'b0;
    bit          open_gapless = 1'b0;

    task automatic fail(input string message);
        failures++;
        $display("FAIL cycle %0d: %s", cycle, message);
        if (failures >= 20) begin
            $fatal(1, "too many failures");
        end
    endtask

    // Check every output against the model
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!reset && in_valid && in_last) begin
            last_in_cycle.push_back(cycle);
        end
        if (!reset && out_valid) begin
            if (expected.size() == 0) begin
                fail("output with nothing expected");
            end else begin
                logic [38:0] want;
                want = expected.pop_front();
                if ({out_key, out_index, out_last} !== want) begin
                    fail($sformatf("got key %h index %0d last %b, want key %h index %0d last %b",
                                   out_key, out_index, out_last, want[38:9], want[8:1], want[0]));
                end
            end
            if (!output_open) begin
                int latency;
                output_open = 1'b1;
                open_gapless = chunk_gapless.size() > 0 && chunk_gapless[0];
                if (last_in_cycle.size() == 0) begin
                    fail("chunk output began before its last entry arrived");
                end else begin
                    chunk_latency = cycle - last_in_cycle[0];
                end
                if (last_in_cycle.size() != 0 && chunk_timed.size() > 0 && chunk_timed[0]) begin
                    latency = cycle - last_in_cycle[0];
                    if (latency > worst_latency) begin
                        worst_latency = latency;
                    end
                    if (latency > LATENCY_LIMIT) begin
                        fail($sformatf("first entry %0d cycles after the last input", latency));
                    end
                end
            end
            entries_checked++;
            if (out_last) begin
                output_open = 1'b0;
                chunks_checked++;
                void'(chunk_gapless.pop_front());
                void'(chunk_timed.pop_front());
                void'(last_in_cycle.pop_front());
            end
        end else if (!reset && output_open && open_gapless) begin
            fail("gap inside a chunk's output");
        end
    end

    // Make the keys of one chunk
    function automatic void make_keys(input int length, input int pattern, output logic [29:0] keys [256]);
        logic [29:0] base;
        base = 30'($urandom());
        for (int i = 0; i < length; i++) begin
            case (pattern)
                SORTED:   keys[i] = (i == 0) ? 30'($urandom_range(0, 1000)) : keys[i-1] + 30'($urandom_range(0, 3));
                REVERSE:  keys[i] = (i == 0) ? 30'h3fff_0000 : keys[i-1] - 30'($urandom_range(0, 3));
                EQUAL:    keys[i] = base;
                FEW:      keys[i] = 30'($urandom_range(0, 3));
                SAWTOOTH: keys[i] = 30'(i % 7);
                default:  keys[i] = 30'($urandom());
            endcase
        end
    endfunction

    // Send one chunk and queue its sorted entries
    task automatic send_chunk(input int length, input int pattern, input int inner_gaps);
        logic [29:0] keys [256];
        logic [37:0] order [$];
        make_keys(length, pattern, keys);
        for (int i = 0; i < length; i++) begin
            order.push_back({keys[i], 8'(i)});
        end
        order.sort();
        for (int i = 0; i < length; i++) begin
            expected.push_back({order[i], i == length - 1});
        end
        chunk_gapless.push_back(inner_gaps == 0);
        chunk_timed.push_back(inner_gaps == 0 && length == 256);
        chunks_sent++;
        for (int i = 0; i < length; i++) begin
            if (inner_gaps > 0 && $urandom_range(0, 99) < inner_gaps) begin
                idle($urandom_range(1, 5));
            end
            in_valid <= 1'b1;
            in_key <= keys[i];
            in_index <= 8'(i);
            in_last <= (i == length - 1);
            @(posedge clk);
        end
        in_valid <= 1'b0;
        in_key <= 'x;
        in_index <= 'x;
        in_last <= 1'b0;
    endtask

    task automatic idle(input int cycles);
        in_valid <= 1'b0;
        in_key <= 'x;
        in_index <= 'x;
        in_last <= 1'b0;
        repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_empty();
        int waited;
        waited = 0;
        while (expected.size() != 0 && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
    endtask

    // Wait until every sent chunk has left
    task automatic drain(input string group);
        int waited;
        waited = 0;
        while (expected.size() != 0 && waited < 5000) begin
            @(posedge clk);
            waited++;
        end
        if (expected.size() != 0) begin
            fail($sformatf("%s: %0d entries never left", group, expected.size()));
            expected.delete();
            chunk_gapless.delete();
            chunk_timed.delete();
            last_in_cycle.delete();
            output_open = 1'b0;
        end
        repeat (3) @(posedge clk);
        if (failures == group_failures) begin
            groups_passed++;
        end else begin
            groups_failed++;
        end
        group_failures = failures;
        $display("sorter: %s done, %0d chunks and %0d entries checked, %0d failures, worst latency %0d",
                 group, chunks_checked, entries_checked, failures, worst_latency);
    endtask

    // Reset in the middle of a chunk and drop what was in flight
    task automatic reset_mid_chunk(input int entries);
        for (int i = 0; i < entries; i++) begin
            in_valid <= 1'b1;
            in_key <= 30'($urandom());
            in_index <= 8'(i);
            in_last <= 1'b0;
            @(posedge clk);
        end
        in_valid <= 1'b0;
        in_last <= 1'b0;
        reset <= 1'b1;
        @(posedge clk);
        expected.delete();
        chunk_gapless.delete();
        chunk_timed.delete();
        last_in_cycle.delete();
        output_open = 1'b0;
        chunks_sent = chunks_checked;
        @(posedge clk);
        reset <= 1'b0;
        repeat (300) begin
            @(posedge clk);
            if (out_valid) begin
                fail("output after reset with nothing sent");
            end
        end
    endtask

    initial begin
        repeat (4) @(posedge clk);
        reset <= 1'b0;
        @(posedge clk);

        // Full chunks of each pattern
        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
            send_chunk(256, pattern, 0);
            idle(40);
        end
        drain("full chunks, each pattern");

        // Sorted input makes one run win 128 times in a row in the last stage
        send_chunk(256, SORTED, 0);
        send_chunk(256, SORTED, 0);
        send_chunk(256, REVERSE, 0);
        send_chunk(256, SORTED, 0);
        drain("sorted chunks back to back");

        // Rows freed during a gap must not be lost
        send_chunk(256, RANDOM, 0);
        idle(13);
        send_chunk(256, RANDOM, 0);
        idle(13);
        send_chunk(256, SORTED, 0);
        idle(13);
        send_chunk(256, REVERSE, 0);
        drain("full chunks 13 idle cycles apart");

        // Short chunks
        for (int length = 1; length <= 40; length++) begin
            send_chunk(length, length % PATTERNS, 0);
        end
        foreach (boundary_lengths[i]) begin
            send_chunk(boundary_lengths[i], i % PATTERNS, 0);
        end
        drain("short chunks back to back");

        for (int length = 2; length <= 256; length = length * 2) begin
            send_chunk(length - 1, RANDOM, 0);
            send_chunk(length, SORTED, 0);
            send_chunk((length < 256) ? length + 1 : 256, REVERSE, 0);
            idle(length % 3);
        end
        drain("chunks around powers of two");

        // Every gap from 0 to 20 between full chunks
        for (int gap = 0; gap <= 20; gap++) begin
            send_chunk(256, gap % PATTERNS, 0);
            idle(gap);
        end
        drain("full chunks with gaps 0 to 20");

        // Every gap between short and mixed chunks
        for (int gap = 0; gap <= 20; gap++) begin
            send_chunk($urandom_range(1, 256), $urandom_range(0, PATTERNS - 1), 0);
            idle(gap);
            send_chunk($urandom_range(1, 40), $urandom_range(0, PATTERNS - 1), 0);
            idle(gap);
        end
        drain("mixed chunks with gaps 0 to 20");

        // Tiny chunks between long ones, so single-run pairs meet second runs
        for (int n = 0; n < 40; n++) begin
            send_chunk($urandom_range(0, 1) ? 256 : $urandom_range(129, 256), $urandom_range(0, PATTERNS - 1), 0);
            repeat ($urandom_range(1, 4)) begin
                send_chunk($urandom_range(1, 3), $urandom_range(0, PATTERNS - 1), 0);
                idle($urandom_range(0, 1));
            end
            send_chunk(1 << $urandom_range(0, 8), $urandom_range(0, PATTERNS - 1), 0);
        end
        drain("tiny chunks between long ones");

        // Idle cycles inside chunks
        for (int n = 0; n < 30; n++) begin
            send_chunk($urandom_range(1, 256), $urandom_range(0, PATTERNS - 1), $urandom_range(1, 30));
            idle($urandom_range(0, 20));
        end
        drain("idle cycles inside chunks");

        // Random traffic
        for (int n = 0; n < 150; n++) begin
            int length;
            length = ($urandom_range(0, 3) == 0) ? 256 : $urandom_range(1, 256);
            send_chunk(length, $urandom_range(0, PATTERNS - 1), ($urandom_range(0, 9) == 0) ? 5 : 0);
            idle(($urandom_range(0, 3) == 0) ? $urandom_range(0, 20) : 0);
        end
        drain("random traffic");

        // Latency of lone chunks by length
        // A stage whose runs are at least as long as the chunk waits for the
        // chunk's last entry, so the expected figure is 17 cycles plus the
        // sum over the stages of min(2**s, length - 1), less length - 1.
        foreach (latency_lengths[i]) begin
            int length;
            int expected_latency;
            length = latency_lengths[i];
            expected_latency = 17 - (length - 1);
            for (int stage = 0; stage < 8; stage++) begin
                expected_latency += ((1 << stage) < length - 1) ? (1 << stage) : length - 1;
            end
            idle(10);
            send_chunk(length, RANDOM, 0);
            wait_empty();
            $display("sorter: chunk of %0d entries leaves %0d cycles after its last entry", length, chunk_latency);
            if (chunk_latency != expected_latency) begin
                fail($sformatf("chunk of %0d entries: latency %0d, expected %0d", length, chunk_latency, expected_latency));
            end
        end
        drain("latency by chunk length");

        // Reset with a chunk and a half in flight
        send_chunk(256, RANDOM, 0);
        reset_mid_chunk(100);
        send_chunk(256, REVERSE, 0);
        send_chunk(17, RANDOM, 0);
        drain("reset in the middle of a chunk");

        if (chunks_checked != chunks_sent) begin
            fail($sformatf("%0d of %0d chunks checked", chunks_checked, chunks_sent));
            groups_failed++;
        end
        $display("sorter: %0d chunks and %0d entries checked, worst latency %0d cycles",
                 chunks_checked, entries_checked, worst_latency);
        $display("sorter: %0d passed, %0d failed", groups_passed, groups_failed);
        if (failures != 0) begin
            $fatal(1, "sorter: %0d failures", failures);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #2_000_000;
        $fatal(1, "sorter: timeout");
    end

endmodule
