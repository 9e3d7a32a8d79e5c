// Lane scan shift testbench
`timescale 1ns/1ps

module amla_lane_scan_tb;

    localparam int CHAINS = 7;
    localparam int FLUSH = 128;
    localparam int MAXIMUM_SHIFTS = 4096;
    localparam int SHOWN_MISSES = 4;

    // Lane clock at the shift period
    logic clk = 1'b0;

    always #5 clk = !clk;

    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    amla_lane dut (
        .clk                  (clk),
        .reset                (1'b1),
        .axi_clear            (1'b0),
        .scan_en              (1'b1),
        .tri_valid            (1'b0),
        .tri_ready            (),
        .tri_room             (),
        .tri_last             (1'b0),
        .tri_tag              (3'd0),
        .tri_id               (32'd0),
        .tri_data             (288'd0),
        .descriptor_armed     (1'b0),
        .descriptor_exponent  (16'd0),
        .descriptor_origin    (192'd0),
        .descriptor_node_base (52'd0),
        .descriptor_prim_base (52'd0),
        .chunk_started        (),
        .claim_busy           (1'b0),
        .head_valid           (),
        .head_address         (),
        .head_data            (),
        .head_build_last      (),
        .head_count           (),
        .head_take            (1'b0),
        .port_done            (1'b0),
        .port_done_count      (9'd0),
        .done_valid           (),
        .done_tag             (),
        .done_count           (),
        .error_valid          (),
        .error_tag            (),
        .error_kind           (),
        .stale_busy           (),
        .scan_in              (scan_in),
        .scan_out             (scan_out)
    );

    int  length [CHAINS];
    bit  inverting [CHAINS];
    bit  applied [CHAINS][MAXIMUM_SHIFTS];
    int  misses [CHAINS];
    int  compared [CHAINS];
    int  first_known [CHAINS];
    bit  unknown_start [CHAINS];
    int  shifts;
    int  passed;
    int  failed;
    bit  [31:0] pattern [CHAINS];

    // Next bit of a chain's pattern (xorshift32)
    function automatic bit next_bit(int chain);
        pattern[chain] ^= pattern[chain] << 13;
        pattern[chain] ^= pattern[chain] >> 17;
        pattern[chain] ^= pattern[chain] << 5;
        return pattern[chain][0];
    endfunction

    initial begin
        int longest;
        int inverted;
        logic expected;
        logic seen;

        // Read each chain's length and polarity from the chain list
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
                    || !$value$plusargs($sformatf("chain_inverting_%0d=%%d", chain), inverted)) begin
                $fatal(1, "scan: no length or polarity given for chain %0d", chain);
            end
            inverting[chain] = inverted != 0;
            if (length[chain] < 1) begin
                $fatal(1, "scan: chain %0d has length %0d", chain, length[chain]);
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            pattern[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
            misses[chain] = 0;
            compared[chain] = 0;
            first_known[chain] = -1;
        end
        shifts = longest + FLUSH;
        if (shifts > MAXIMUM_SHIFTS) begin
            $fatal(1, "scan: %0d shifts exceed the bench's %0d", shifts, MAXIMUM_SHIFTS);
        end
        $display("scan: shifting %0d cycles through %0d chains, longest %0d", shifts, CHAINS, longest);

        // Apply the first bit ahead of the first edge
        for (int chain = 0; chain < CHAINS; chain++) begin
            applied[chain][0] = next_bit(chain);
            scan_in[chain] = applied[chain][0];
        end

        // Shift, then compare each output with its input delayed by the chain length
        for (int shift = 1; shift <= shifts; shift++) begin
            @(posedge clk);
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen = scan_out[chain];
                if (shift == 1) begin
                    unknown_start[chain] = $isunknown(seen);
                end
                if (first_known[chain] < 0 && !$isunknown(seen)) begin
                    first_known[chain] = shift;
                end
                if (shift >= length[chain]) begin
                    expected = applied[chain][shift - length[chain]] ^ inverting[chain];
                    compared[chain]++;
                    if (seen !== expected) begin
                        misses[chain]++;
                        if (misses[chain] <= SHOWN_MISSES) begin
                            $display("scan: chain %0d shift %0d: scan_out %b, expected %b",
                                     chain, shift, seen, expected);
                        end
                    end
                end
                if (shift < shifts) begin
                    applied[chain][shift] = next_bit(chain);
                    scan_in[chain] = applied[chain][shift];
                end
            end
            if (shift % 256 == 0) begin
                $display("scan: %0d of %0d shifts", shift, shifts);
            end
        end

        // Report every chain
        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            // Count a known output ahead of the X front as a miss, where the flops start unknown
            if (unknown_start[chain] && first_known[chain] != length[chain]) begin
                misses[chain]++;
            end
            $display("scan: chain %2d: %4d flops, %s, first known output at shift %0d, %0d bits compared, %0d misses",
                     chain, length[chain], inverting[chain] ? "inverting" : "not inverting",
                     first_known[chain], compared[chain], misses[chain]);
            if (misses[chain] == 0) begin
                passed++;
            end else begin
                failed++;
                $error("scan: chain %0d does not shift as listed", chain);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $display("SCAN %s", failed == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
