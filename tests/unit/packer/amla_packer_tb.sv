// Primitive packer stress bench
module amla_packer_tb;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = ~clk;

    logic         id_valid;
    logic [31:0]  id;
    logic         id_last;
    logic [1:0]   id_chunk;
    logic [103:0] prim_bases;
    logic         line_valid;
    logic [25:0]  line_address;
    logic [511:0] line_data;
    logic         line_take;
    logic         hold;

    amla_primitive_packer dut (.*);

    // Stop the IDs two cycles after the hold rises, as the builder's hold_request and run do
    logic hold_request;
    logic run;

    always_ff @(posedge clk) begin
        hold_request <= reset ? 1'b0 : hold;
        run          <= reset ? 1'b1 : !hold_request;
    end

    int take_percent;
    int cycles = 200000;
    int next_id = 1;
    int remaining = 0;
    int chunk = 0;
    int line_number = 0;
    int position = 0;
    int lines = 0;
    int errors = 0;
    logic [511:0] assembly = '0;
    logic [511:0] expected_data [$];
    logic [25:0]  expected_address [$];

    // Send chunks of 1 to 40 IDs and some full ones, and refuse lines at random
    always @(negedge clk) begin
        id_valid  = 1'b0;
        line_take = 1'b0;
        if (!reset) begin
            id_valid = run && $urandom_range(99) < 90;
            if (id_valid) begin
                if (remaining == 0) begin
                    remaining   = $urandom_range(9) == 0 ? 256 : $urandom_range(40, 1);
                    chunk       = (chunk + 1) % 4;
                    line_number = 0;
                end
                id       = next_id;
                id_chunk = 2'(chunk);
                id_last  = remaining == 1;
            end
            line_take = line_valid && $urandom_range(99) < take_percent;
        end
    end

    // Pack the expected lines and compare each line taken
    always @(posedge clk) begin
        if (!reset && id_valid) begin
            assembly[32 * position +: 32] = id;
            position++;
            next_id++;
            remaining--;
            if (position == 16 || id_last) begin
                expected_data.push_back(assembly);
                expected_address.push_back(prim_bases[26 * id_chunk +: 26] + 26'(line_number));
                line_number = id_last ? 0 : line_number + 1;
                assembly    = '0;
                position    = 0;
            end
        end
        if (!reset && line_valid && line_take) begin
            lines++;
            if (expected_data.size() == 0) begin
                errors++;
                $error("line %0d at %h was never packed", lines, line_address);
            end else begin
                if (line_data !== expected_data[0] || line_address !== expected_address[0]) begin
                    errors++;
                    $error("line %0d at %h differs from the expected line at %h", lines, line_address,
                           expected_address[0]);
                end
                void'(expected_data.pop_front());
                void'(expected_address.pop_front());
            end
        end
    end

    initial begin
        if (!$value$plusargs("take=%d", take_percent)) begin
            take_percent = 50;
        end
        for (int slot = 0; slot < 4; slot++) begin
            prim_bases[26 * slot +: 26] = 26'h100000 * 26'(slot + 1);
        end
        $display("packer: lines taken in %0d%% of the cycles they are shown", take_percent);
        repeat (4) @(posedge clk);
        reset = 1'b0;
        for (int step = 0; step < 4; step++) begin
            repeat (cycles / 4) @(posedge clk);
            $display("packer: %0d cycles, %0d lines, %0d errors", (step + 1) * cycles / 4, lines, errors);
        end
        if (errors == 0 && lines > 1000) begin
            $display("PACKER PASS");
        end else begin
            $display("PACKER FAIL");
            $error("packer bench failed");
        end
        $finish;
    end

endmodule
