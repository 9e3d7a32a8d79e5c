// Reset X-check testbench
`timescale 1ns/1ps

module amla_xcheck_tb;

    localparam int RESET_CYCLES = 16;
    localparam int ACTING_CYCLES = 6;
    localparam int SETTLE_CYCLES = 8;
    localparam int IDLE_CYCLES = 64;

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

    // Idle inputs
    // The core reset is applied from the start, because the sorter's
    // assertions fail on the unknown state of a core that runs unreset.
    logic rst_n = 1'b0;
    logic s_axi_aresetn = 1'b1;

    wire         tri0_ready;
    wire         tri1_ready;
    wire         node_valid;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    wire         irq;

    amla_bvh dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .tri0_valid    (1'b0),
        .tri0_ready    (tri0_ready),
        .tri0_last     (1'b0),
        .tri0_tag      (3'd0),
        .tri0_id       (32'd0),
        .tri0_data     (288'd0),
        .tri1_valid    (1'b0),
        .tri1_ready    (tri1_ready),
        .tri1_last     (1'b0),
        .tri1_tag      (3'd0),
        .tri1_id       (32'd0),
        .tri1_data     (288'd0),
        .node_valid    (node_valid),
        .node_ready    (1'b0),
        .node_addr     (),
        .node_data     (),
        .s_axi_aclk    (s_axi_aclk),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .irq           (irq),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      ()
    );

    int passed = 0;
    int failed = 0;
    int unknown_cycles [string];

    // Count a cycle against an unknown output
    function automatic void note(string name, bit checked, logic [1:0] value);
        if (checked && $isunknown(value)) begin
            if (unknown_cycles.exists(name)) begin
                unknown_cycles[name]++;
            end else begin
                unknown_cycles[name] = 1;
            end
        end
    endfunction

    // Check the outputs in the middle of each core cycle
    task automatic check_cycles(int cycles, bit core, bit axi);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            note("tri0_ready", core, tri0_ready);
            note("tri1_ready", core, tri1_ready);
            note("node_valid", core, node_valid);
            note("s_axi_awready", axi, s_axi_awready);
            note("s_axi_wready", axi, s_axi_wready);
            note("s_axi_bvalid", axi, s_axi_bvalid);
            note("s_axi_bresp", axi, s_axi_bresp);
            note("s_axi_arready", axi, s_axi_arready);
            note("s_axi_rvalid", axi, s_axi_rvalid);
            note("s_axi_rresp", axi, s_axi_rresp);
            note("irq", axi, irq);
        end
    endtask

    // Apply one reset alone and check its outputs while it acts
    task automatic apply_reset(bit core_reset, bit check_core, bit check_axi);
        string phase;
        int clocks;
        phase = core_reset ? "rst_n alone" : "s_axi_aresetn alone";
        clocks = core_reset ? 1 : 2;
        unknown_cycles.delete();
        $display("xcheck: %s for %0d cycles of its clock", phase, RESET_CYCLES);
        if (core_reset) rst_n = 1'b0;
        else s_axi_aresetn = 1'b0;
        repeat (ACTING_CYCLES * clocks) @(negedge clk);
        check_cycles((RESET_CYCLES - ACTING_CYCLES) * clocks, check_core, check_axi);
        if (core_reset) rst_n = 1'b1;
        else s_axi_aresetn = 1'b1;
        report(phase, check_core, check_axi);
    endtask

    task automatic report(string phase, bit core, bit axi);
        string outputs;
        string names;
        outputs = core && axi ? "every control output" : core ? "core outputs" : "register outputs";
        if (unknown_cycles.size() == 0) begin
            passed++;
            $display("xcheck: %s: %s known", phase, outputs);
        end else begin
            failed++;
            names = "";
            foreach (unknown_cycles[name]) begin
                names = {names, $sformatf(" %s (%0d cycles)", name, unknown_cycles[name])};
            end
            $error("xcheck: %s: unknown outputs:%s", phase, names);
        end
    endtask

    initial begin
        $display("xcheck: from X, rst_n alone, then s_axi_aresetn alone");

        // Apply each reset alone
        // The outputs go unchecked between the two resets, because the
        // triangle readies then follow the register block, which is still
        // unknown.
        apply_reset(1'b1, 1'b1, 1'b0);
        repeat (SETTLE_CYCLES) @(negedge clk);
        apply_reset(1'b0, 1'b1, 1'b1);

        // Stay idle with both resets released
        unknown_cycles.delete();
        check_cycles(IDLE_CYCLES, 1'b1, 1'b1);
        report("idle after both resets", 1'b1, 1'b1);

        $display("%0d passed, %0d failed", passed, failed);
        $display("XCHECK %s", failed == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
