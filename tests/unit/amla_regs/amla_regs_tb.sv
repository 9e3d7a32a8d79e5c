// Register block unit testbench
module amla_regs_tb;

    localparam int LANES = 2;

    logic clk = 1'b0;
    logic aresetn;
    logic reset;
    logic pending;
    logic quiet;

    always #7 clk = !clk;

    logic [11:0] awaddr;
    logic        awvalid;
    logic        awready;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        wvalid;
    logic        wready;
    logic        bvalid;
    logic        bready;
    logic [11:0] araddr;
    logic        arvalid;
    logic        arready;
    logic [31:0] rdata;
    logic        rvalid;
    logic        rready;
    logic        irq;
    logic [2:0]  lane_tag [LANES];
    logic        lane_armed [LANES];
    logic [7:0]  lane_exponent [LANES];
    logic [95:0] lane_origin [LANES];
    logic [25:0] lane_node_base [LANES];
    logic [25:0] lane_prim_base [LANES];
    logic [7:0]  release_toggle;
    logic        event_request;
    logic [7:0]  event_done;
    logic [8:0]  event_count [8];
    logic [23:0] event_error;
    logic        event_acknowledge;
    logic        stale_busy;

    amla_reset_pipeline u_reset (
        .clk     (clk),
        .reset_n (aresetn),
        .reset   (reset),
        .pending (pending),
        .quiet   (quiet)
    );

    amla_regs #(.LANES(LANES)) dut (.*);

    int errors;
    int ready_percent;

    // Model of the register contents
    logic [31:0] model [1024];

    function automatic logic [31:0] writable(logic [11:0] address);
        if (address[11:8] == 4'h1) begin
            case (address[4:2])
                3'd0, 3'd1, 3'd2: return 32'hFFFF_FFFF;
                3'd3: return 32'h8000_00FF;
                3'd4, 3'd5: return 32'hFFFF_FFC0;
                default: return 32'd0;
            endcase
        end
        if (address == 12'h010) begin
            return 32'h3;
        end
        return 32'd0;
    endfunction

    function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
        return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    task automatic model_reset();
        for (int word = 0; word < 1024; word++) begin
            model[word] = 32'd0;
        end
        model[0] = 32'h414D_4C41;
    endtask

    task automatic model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        logic [31:0] mask;
        mask = strobe_mask(strobe);
        if (address == 12'h008 || address == 12'h00C || address == 12'h014) begin
            model[address[11:2]] = model[address[11:2]] & ~(data & mask);
        end else begin
            mask = mask & writable(address);
            model[address[11:2]] = (model[address[11:2]] & ~mask) | (data & mask);
        end
    endtask

    // Random ready on the response channels
    always @(negedge clk) begin
        bready = $urandom_range(0, 99) < ready_percent;
        rready = $urandom_range(0, 99) < ready_percent;
    end

    // Protocol checks: responses stay until taken, always OKAY
    logic        held_b;
    logic        held_r;
    logic [31:0] held_rdata;

    always @(posedge clk) begin
        if (held_b && !bvalid && !quiet) begin
            $error("B response dropped before it was taken");
            errors++;
        end
        if (held_r && (!rvalid || rdata !== held_rdata) && !quiet) begin
            $error("R response changed before it was taken");
            errors++;
        end
        held_b     <= bvalid && !bready;
        held_r     <= rvalid && !rready;
        held_rdata <= rdata;
    end

    // Drive just after the falling edge, once the random readies have changed, so that every input is settled
    // well before the rising edge samples it
    task automatic settle();
        @(negedge clk);
        #1;
    endtask

    // Every arming write must toggle its release at the edge after its second half is taken
    logic [11:0] taken_address;
    logic [31:0] taken_data;
    logic [3:0]  taken_strobe;
    bit          address_taken;
    bit          data_taken;
    int          toggle_due;
    logic [7:0]  toggles_before;

    always @(posedge clk) begin
        // The write is performed at the next edge, so its toggle shows at the one after
        if (toggle_due == 1) begin
            if (release_toggle !== (toggles_before ^ (8'd1 << taken_address[7:5]))) begin
                $error("arming write at %h did not release at the next edge", taken_address);
                errors++;
            end
        end
        if (toggle_due > 0) begin
            toggle_due--;
        end
        if (awvalid && awready) begin
            taken_address = awaddr;
            address_taken = 1'b1;
        end
        if (wvalid && wready) begin
            taken_data   = wdata;
            taken_strobe = wstrb;
            data_taken   = 1'b1;
        end
        if (address_taken && data_taken) begin
            address_taken = 1'b0;
            data_taken    = 1'b0;
            toggle_due     = (!quiet && taken_address[11:8] == 4'h1 && taken_address[4:2] == 3'd3
                              && taken_strobe[3] && taken_data[31]) ? 2 : 0;
            toggles_before = release_toggle;
        end
        if (quiet) begin
            address_taken = 1'b0;
            data_taken    = 1'b0;
        end
    end

    task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        fork
            begin
                repeat ($urandom_range(0, 3)) settle();
                awaddr  = address;
                awvalid = 1'b1;
                while (!awready) settle();
                settle();
                awvalid = 1'b0;
                awaddr  = 'x;
            end
            begin
                repeat ($urandom_range(0, 3)) settle();
                wdata  = data;
                wstrb  = strobe;
                wvalid = 1'b1;
                while (!wready) settle();
                settle();
                wvalid = 1'b0;
                wdata  = 'x;
            end
        join
        while (!(bvalid && bready)) settle();
        settle();
        model_write(address, data, strobe);
    endtask

    // A write that does not wait for its response
    task automatic axi_write_posted(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        awaddr  = address;
        awvalid = 1'b1;
        wdata   = data;
        wstrb   = strobe;
        wvalid  = 1'b1;
        while (!(awready && wready)) settle();
        settle();
        awvalid = 1'b0;
        wvalid  = 1'b0;
        model_write(address, data, strobe);
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data);
        repeat ($urandom_range(0, 2)) settle();
        araddr  = address;
        arvalid = 1'b1;
        while (!arready) settle();
        settle();
        arvalid = 1'b0;
        araddr  = 'x;
        while (!(rvalid && rready)) settle();
        data = rdata;
        settle();
    endtask

    task automatic check_read(logic [11:0] address);
        logic [31:0] data;
        axi_read(address, data);
        if (data !== model[address[11:2]]) begin
            $error("read %h gave %h, expected %h", address, data, model[address[11:2]]);
            errors++;
        end
    endtask

    // Send one event snapshot across the handshake
    task automatic send_event(logic [7:0] done, logic [23:0] error, int count);
        settle();
        event_done  = done;
        event_error = error;
        for (int tag = 0; tag < 8; tag++) begin
            event_count[tag] = 9'(count + tag);
        end
        event_request = 1'b1;
        while (!event_acknowledge) settle();
        event_request = 1'b0;
        while (event_acknowledge) settle();
        model[2] = model[2] | 32'(done);
        model[3] = model[3] | 32'(error);
        if (done != 8'd0) begin
            model[5][0] = 1'b1;
        end
        if (error != 24'd0) begin
            model[5][1] = 1'b1;
        end
        for (int tag = 0; tag < 8; tag++) begin
            if (done[tag]) begin
                model[(12'h118 + 12'(32 * tag)) >> 2] = 32'(9'(count + tag));
            end
        end
    endtask

    function automatic logic [11:0] random_address();
        case ($urandom_range(0, 3))
            0: return 12'(4 * $urandom_range(0, 7));
            1, 2: return 12'h100 + 12'(32 * $urandom_range(0, 7)) + 12'(4 * $urandom_range(0, 7));
            default: return 12'(4 * $urandom_range(0, 1023));
        endcase
    endfunction

    task automatic check_descriptors();
        for (int lane = 0; lane < LANES; lane++) begin
            for (int tag = 0; tag < 8; tag++) begin
                int base;
                base = (12'h100 + 32 * tag) >> 2;
                lane_tag[lane] = 3'(tag);
                #1;
                if (lane_armed[lane] !== model[base + 3][31] || lane_exponent[lane] !== model[base + 3][7:0]
                    || lane_origin[lane] !== {model[base + 2], model[base + 1], model[base]}
                    || lane_node_base[lane] !== model[base + 4][31:6] || lane_prim_base[lane] !== model[base + 5][31:6]) begin
                    $error("lane %0d descriptor of tag %0d differs", lane, tag);
                    errors++;
                end
            end
        end
    endtask

    // Stop a run that hangs on a lost response
    initial begin
        #2000000;
        $error("timeout");
        $display("0 passed, 1 failed");
        $finish;
    end

    initial begin
        logic [7:0] toggles;
        errors = 0;
        ready_percent = 50;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        event_request = 1'b0;
        stale_busy = 1'b0;
        held_b = 1'b0;
        held_r = 1'b0;
        toggle_due = 0;
        address_taken = 1'b0;
        data_taken = 1'b0;
        lane_tag[0] = 3'd0;
        lane_tag[1] = 3'd0;
        aresetn = 1'b0;
        repeat (4) settle();
        aresetn = 1'b1;
        model_reset();
        repeat (3) settle();

        $display("regs: reads after reset");
        for (int word = 0; word < 16; word++) begin
            check_read(12'(4 * word));
        end
        check_read(12'h118);

        $display("regs: random writes and reads with strobes");
        for (int access = 0; access < 600; access++) begin
            logic [11:0] address;
            address = random_address();
            if ($urandom_range(0, 1) == 0) begin
                axi_write(address, $urandom(), 4'($urandom_range(0, 15)));
            end else begin
                check_read(address);
            end
        end
        check_descriptors();

        $display("regs: arming releases the claim, also behind a response that waits");
        ready_percent = 10;
        for (int tag = 0; tag < 8; tag++) begin
            axi_write(12'h10C + 12'(32 * tag), 32'h8000_0000 | 32'(tag), 4'b1001);
        end
        ready_percent = 0;
        settle();
        axi_write_posted(12'h100, 32'h1111_2222, 4'b1111);
        fork
            axi_write(12'h10C + 12'h20 * 6, 32'h8000_0006, 4'b1000);
            begin
                repeat (6) settle();
                ready_percent = 100;
            end
        join
        ready_percent = 50;
        toggles = release_toggle;
        axi_write(12'h10C + 12'h20 * 3, 32'h8000_0005, 4'b1000);
        if (release_toggle !== (toggles ^ 8'h08)) begin
            $error("arming tag 3 gave toggles %b from %b", release_toggle, toggles);
            errors++;
        end
        axi_write(12'h10C + 12'h20 * 3, 32'h8000_0005, 4'b0111);
        axi_write(12'h10C + 12'h20 * 3, 32'h0000_0005, 4'b1000);
        if (release_toggle !== (toggles ^ 8'h08)) begin
            $error("a write without bit 31 toggled a release");
            errors++;
        end

        $display("regs: events, W1C and the interrupt");
        axi_write(12'h010, 32'h3, 4'b0001);
        send_event(8'h21, 24'h0, 100);
        check_read(12'h008);
        check_read(12'h014);
        check_read(12'h118);
        check_read(12'h1B8);
        repeat (2) settle();
        if (irq !== 1'b1) begin
            $error("irq low with a done status enabled");
            errors++;
        end
        send_event(8'h00, 24'h804001, 7);
        check_read(12'h00C);
        axi_write(12'h00C, 32'hFFFF_FFFF, 4'b0010);
        check_read(12'h00C);
        axi_write(12'h00C, 32'hFFFF_FFFF, 4'b1101);
        check_read(12'h00C);
        axi_write(12'h014, 32'h1, 4'b0001);
        check_read(12'h014);
        repeat (2) settle();
        if (irq !== 1'b1) begin
            $error("irq low with an error status enabled");
            errors++;
        end
        axi_write(12'h010, 32'h1, 4'b0001);
        repeat (2) settle();
        if (irq !== 1'b0) begin
            $error("irq high with its status disabled");
            errors++;
        end
        axi_write(12'h014, 32'h3, 4'b0000);
        check_read(12'h014);
        axi_write(12'h008, 32'h1, 4'b0001);
        check_read(12'h008);

        $display("regs: stale busy status");
        stale_busy = 1'b1;
        model[1] = 32'h0001_0000;
        check_read(12'h004);
        stale_busy = 1'b0;
        model[1] = 32'h0;
        check_read(12'h004);

        $display("regs: reset with an access pending, then an access in the first cycle after it");
        fork
            axi_write(12'h100, 32'h1234_5678, 4'b1111);
            begin
                settle();
                aresetn = 1'b0;
            end
        join_none
        repeat (2) settle();
        if (awready || wready || arready || bvalid || rvalid || irq) begin
            $error("a port stayed active in reset");
            errors++;
        end
        repeat (3) settle();
        disable fork;
        awvalid = 1'b0;
        wvalid = 1'b0;
        aresetn = 1'b1;
        model_reset();
        settle();
        check_read(12'h100);
        axi_write(12'h104, 32'hCAFE_F00D, 4'b1111);
        check_read(12'h104);
        check_read(12'h008);
        check_read(12'h014);
        if (release_toggle !== 8'd0) begin
            $error("toggles survived the reset");
            errors++;
        end

        $display("regs: %0d errors", errors);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
