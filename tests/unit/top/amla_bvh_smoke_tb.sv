// Top-level smoke testbench
module amla_bvh_smoke_tb #(
    parameter int LANES = 2
);

    localparam int MAXIMUM = 512;

    // Core clock, and the register clock rising on every other core edge
    logic clk = 1'b0;
    logic s_axi_aclk = 1'b0;

    always begin
        #5;
        clk = 1'b1;
        s_axi_aclk = !s_axi_aclk;
        #5;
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

    amla_bvh #(.LANES(LANES)) dut (.*);

    // Scenario from the runner
    string        folder;
    int           write_count;
    int           beat_count [2];
    int           line_count;
    int           read_count;
    logic [63:0]  writes [MAXIMUM];
    logic [327:0] beats0 [MAXIMUM];
    logic [327:0] beats1 [MAXIMUM];
    logic [543:0] lines [MAXIMUM];
    logic [63:0]  reads [MAXIMUM];
    int           errors;

    // Collect node lines with a random node_ready
    int received;
    bit seen [MAXIMUM];

    always @(posedge clk) begin
        if (node_valid && node_ready) begin
            int found;
            found = -1;
            for (int line = 0; line < line_count; line++) begin
                if (lines[line][543:512] == node_addr) begin
                    found = line;
                end
            end
            if (found < 0) begin
                $error("unexpected line at %h", node_addr);
                errors++;
            end else if (seen[found]) begin
                $error("line at %h written twice", node_addr);
                errors++;
            end else if (lines[found][511:0] !== node_data) begin
                $error("line at %h differs: %h", node_addr, node_data);
                errors++;
            end else begin
                seen[found] = 1'b1;
            end
            received++;
        end
    end

    always @(negedge clk) begin
        node_ready = $urandom_range(0, 99) < 70;
    end

    // A build with one lane never raises tri1_ready
    always @(posedge clk) begin
        if (LANES == 1 && tri1_ready !== 1'b0) begin
            $error("tri1_ready is %b with one lane", tri1_ready);
            errors++;
        end
    end

    // AXI accesses, driven just after the falling edge of the register clock
    task automatic settle();
        @(negedge s_axi_aclk);
        #1;
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data);
        settle();
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        s_axi_wvalid  = 1'b1;
        fork
            begin
                while (!s_axi_awready) settle();
                settle();
                s_axi_awvalid = 1'b0;
            end
            begin
                while (!s_axi_wready) settle();
                settle();
                s_axi_wvalid = 1'b0;
            end
        join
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

    // Send each lane's beats with random gaps; a beat is taken at the rising edge after a falling edge that sees ready
    task automatic send_lane0();
        @(negedge clk);
        for (int beat = 0; beat < beat_count[0]; beat++) begin
            tri0_valid = 1'b0;
            while ($urandom_range(0, 4) == 0) begin
                @(negedge clk);
            end
            tri0_valid = 1'b1;
            {tri0_last, tri0_tag, tri0_id, tri0_data} = beats0[beat][323:0];
            while (!tri0_ready) @(negedge clk);
            @(negedge clk);
        end
        tri0_valid = 1'b0;
    endtask

    task automatic send_lane1();
        @(negedge clk);
        for (int beat = 0; beat < beat_count[1]; beat++) begin
            tri1_valid = 1'b0;
            while ($urandom_range(0, 4) == 0) begin
                @(negedge clk);
            end
            tri1_valid = 1'b1;
            {tri1_last, tri1_tag, tri1_id, tri1_data} = beats1[beat][323:0];
            while (!tri1_ready) @(negedge clk);
            @(negedge clk);
        end
        tri1_valid = 1'b0;
    endtask

    initial begin
        #2000000;
        $error("timeout with %0d lines received", received);
        $display("0 passed, 1 failed");
        $finish;
    end

    initial begin
        logic [31:0] data;
        errors = 0;
        received = 0;
        void'($value$plusargs("folder=%s", folder));
        void'($value$plusargs("writes=%d", write_count));
        void'($value$plusargs("beats0=%d", beat_count[0]));
        void'($value$plusargs("beats1=%d", beat_count[1]));
        void'($value$plusargs("lines=%d", line_count));
        void'($value$plusargs("reads=%d", read_count));
        $readmemh({folder, "/writes.hex"}, writes);
        $readmemh({folder, "/beats0.hex"}, beats0);
        $readmemh({folder, "/beats1.hex"}, beats1);
        $readmemh({folder, "/lines.hex"}, lines);
        $readmemh({folder, "/reads.hex"}, reads);

        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        tri0_valid = 1'b0;
        tri1_valid = 1'b0;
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
        repeat (6) @(negedge clk);
        if (tri0_ready !== 1'b1 || tri1_ready !== (LANES > 1) || node_valid !== 1'b0) begin
            $error("ports not ready after reset");
            errors++;
        end

        $display("top: programming %0d registers", write_count);
        for (int write = 0; write < write_count; write++) begin
            axi_write(writes[write][43:32], writes[write][31:0]);
        end

        $display("top: sending %0d and %0d triangles", beat_count[0], beat_count[1]);
        fork
            send_lane0();
            send_lane1();
        join

        while (received < line_count) @(negedge clk);
        repeat (40) @(negedge clk);
        $display("top: %0d lines received", received);
        for (int line = 0; line < line_count; line++) begin
            if (!seen[line]) begin
                $error("line at %h missing", lines[line][543:512]);
                errors++;
            end
        end

        $display("top: reading back status");
        for (int read = 0; read < read_count; read++) begin
            axi_read(reads[read][43:32], data);
            if (data !== reads[read][31:0]) begin
                $error("register %h reads %h, expected %h", reads[read][43:32], data, reads[read][31:0]);
                errors++;
            end
        end
        if (irq !== 1'b1) begin
            $error("irq low with done and error status enabled");
            errors++;
        end

        $display("top: %0d errors", errors);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
