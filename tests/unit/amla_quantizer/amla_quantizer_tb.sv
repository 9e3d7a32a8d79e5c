// Quantizer unit testbench
module amla_quantizer_tb;

    localparam int MAXIMUM = 4096;

    logic clk = 1'b0;
    logic reset;

    always #5 clk = !clk;

    // Stimulus and expected results from the runner
    logic [399:0] stimulus [MAXIMUM];
    logic [99:0]  expected [MAXIMUM];
    int           count;
    string        folder;

    logic         in_valid;
    logic         in_first;
    logic         in_last;
    logic         in_buffer;
    logic [7:0]   in_index;
    logic [31:0]  in_id;
    logic [287:0] in_data;
    logic         in_load_descriptor;
    logic [7:0]   in_exponent;
    logic [95:0]  in_origin;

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

    amla_quantizer dut (.*);

    // Check every output against the queue of expected results
    int ids_seen;
    int boxes_seen;
    int keys_seen;
    int errors;

    always @(posedge clk) begin
        if (!reset && id_write) begin
            if (id_data !== 32'(ids_seen) || id_index !== expected[ids_seen][99:92]) begin
                $error("id %0d: got %h at %0d", ids_seen, id_data, id_index);
                errors++;
            end
            ids_seen++;
        end
        if (!reset && box_write) begin
            if (box_data !== expected[boxes_seen][59:0] || box_index !== expected[boxes_seen][99:92]
                || box_buffer !== expected[boxes_seen][91]) begin
                $error("box %0d: got %h index %0d, expected %h index %0d", boxes_seen, box_data, box_index,
                       expected[boxes_seen][59:0], expected[boxes_seen][99:92]);
                errors++;
            end
            boxes_seen++;
        end
        if (!reset && key_valid) begin
            if (key !== expected[keys_seen][89:60] || key_index !== expected[keys_seen][99:92]
                || key_last !== expected[keys_seen][90]) begin
                $error("key %0d: got %h last %b, expected %h last %b", keys_seen, key, key_last,
                       expected[keys_seen][89:60], expected[keys_seen][90]);
                errors++;
            end
            keys_seen++;
        end
    end

    // Drive triangles with random gaps
    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "no +vectors folder");
        end
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/expected.hex"}, expected);
        if (!$value$plusargs("count=%d", count)) begin
            $fatal(1, "no +count");
        end
        errors = 0;
        ids_seen = 0;
        boxes_seen = 0;
        keys_seen = 0;
        reset = 1'b1;
        in_valid = 1'b0;
        in_load_descriptor = 1'b0;
        repeat (3) @(posedge clk);
        reset <= 1'b0;
        for (int beat = 0; beat < count; beat++) begin
            while ($urandom_range(0, 3) == 0) begin
                @(posedge clk);
                in_valid <= 1'b0;
                in_first <= $urandom_range(0, 1);
                in_data <= {9{$urandom()}};
                // Load a dropped chunk's descriptor only between chunks
                in_load_descriptor <= stimulus[beat][397] && $urandom_range(0, 1);
                in_exponent <= $urandom();
                in_origin <= {3{$urandom()}};
            end
            @(posedge clk);
            in_valid           <= 1'b1;
            in_first           <= stimulus[beat][397];
            in_last            <= stimulus[beat][396];
            in_buffer          <= stimulus[beat][395];
            in_index           <= expected[beat][99:92];
            in_id              <= 32'(beat);
            in_load_descriptor <= stimulus[beat][397];
            in_exponent        <= stimulus[beat][391:384];
            in_origin          <= stimulus[beat][383:288];
            in_data            <= stimulus[beat][287:0];
        end
        @(posedge clk);
        in_valid <= 1'b0;
        in_load_descriptor <= 1'b0;
        repeat (12) @(posedge clk);
        if (keys_seen != count || boxes_seen != count || ids_seen != count) begin
            $error("saw %0d keys, %0d boxes, %0d ids of %0d", keys_seen, boxes_seen, ids_seen, count);
            errors++;
        end
        $display("quantizer: %0d triangles, %0d errors", count, errors);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
