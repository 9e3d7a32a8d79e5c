// AXI4-Lite master and checker
`timescale 1ns/1ps

module amla_axi_master (
    input  logic        aclk,
    input  logic        aresetn,
    output logic [11:0] awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [11:0] araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready,
    input  logic        irq
);

    // write orders
    localparam int TOGETHER = 0;
    localparam int ADDRESS_FIRST = 1;
    localparam int DATA_FIRST = 2;

    // settings from the top
    real drive_delay = 0.2;
    bit random_ready = 0;
    int errors = 0;
    string first_error = "";

    // statistics
    longint edge_count = 0;
    int writes_done = 0;
    int reads_done = 0;

    bit write_busy = 0;
    bit read_busy = 0;

    initial begin
        awaddr = 0;
        awvalid = 0;
        wdata = 0;
        wstrb = 0;
        wvalid = 0;
        bready = 1;
        araddr = 0;
        arvalid = 0;
        rready = 1;
    end

    function automatic void fail(string message);
        errors++;
        if (first_error == "") begin
            first_error = message;
        end
        $display("axi edge %0d ERROR: %s", edge_count, message);
    endfunction

    // Count edges, drive the response readies
    always @(posedge aclk) begin
        edge_count <= edge_count + 1;
    end

    initial begin
        int stretch;
        bit level;
        stretch = 0;
        level = 1;
        forever begin
            @(posedge aclk);
            #(drive_delay);
            if (!random_ready) begin
                bready = 1;
                rready = 1;
                continue;
            end

            // Mostly short random toggles, sometimes a long low stretch
            if (stretch > 0) begin
                stretch--;
            end else if ($urandom_range(99) < 3) begin
                stretch = $urandom_range(60, 8);
            end
            level = stretch == 0 && $urandom_range(99) < 60;
            bready = level;
            level = stretch == 0 && $urandom_range(99) < 60;
            rready = level;
        end
    end

    // Write one register
    task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                         input int order = TOGETHER, input bit now = 0);
        bit address_done;
        bit data_done;
        int waited;

        while (write_busy) begin
            @(posedge aclk);
        end
        write_busy = 1;
        if (!now) begin
            @(posedge aclk);
            #(drive_delay);
        end

        // Present address and data in the requested order
        awaddr = address;
        wdata = data;
        wstrb = strobe;
        awvalid = order != DATA_FIRST;
        wvalid = order != ADDRESS_FIRST;
        address_done = 0;
        data_done = 0;
        waited = 0;
        while (!(address_done && data_done)) begin
            @(posedge aclk);
            if (awvalid && awready) begin
                address_done = 1;
            end
            if (wvalid && wready) begin
                data_done = 1;
            end
            if (bvalid && bready) begin
                fail($sformatf("write response before the write to 0x%03h was accepted", address));
            end
            waited++;
            if (waited > 2000) begin
                fail($sformatf("write to 0x%03h not accepted after 2000 cycles", address));
                break;
            end
            #(drive_delay);
            if (address_done) begin
                awvalid = 0;
            end
            if (data_done) begin
                wvalid = 0;
            end
            if (order == ADDRESS_FIRST && address_done && !data_done) begin
                wvalid = 1;
            end
            if (order == DATA_FIRST && data_done && !address_done) begin
                awvalid = 1;
            end
        end
        awaddr = 0;
        wdata = 0;
        wstrb = 0;

        // Wait for the response
        waited = 0;
        forever begin
            @(posedge aclk);
            if (bvalid && bready) begin
                break;
            end
            waited++;
            if (waited > 2000) begin
                fail($sformatf("no write response for 0x%03h after 2000 cycles", address));
                break;
            end
        end
        if (bresp != 2'b00) begin
            fail($sformatf("write to 0x%03h answered %0d, not OKAY", address, bresp));
        end
        writes_done++;
        write_busy = 0;
    endtask

    // Read one register
    task automatic read(input logic [11:0] address, output logic [31:0] data, input bit now = 0);
        int waited;

        while (read_busy) begin
            @(posedge aclk);
        end
        read_busy = 1;
        if (!now) begin
            @(posedge aclk);
            #(drive_delay);
        end
        araddr = address;
        arvalid = 1;
        waited = 0;
        forever begin
            @(posedge aclk);
            if (arvalid && arready) begin
                break;
            end
            waited++;
            if (waited > 2000) begin
                fail($sformatf("read of 0x%03h not accepted after 2000 cycles", address));
                break;
            end
        end
        #(drive_delay);
        arvalid = 0;
        araddr = 0;

        waited = 0;
        forever begin
            @(posedge aclk);
            if (rvalid && rready) begin
                break;
            end
            waited++;
            if (waited > 2000) begin
                fail($sformatf("no read data for 0x%03h after 2000 cycles", address));
                break;
            end
        end
        data = rdata;
        if (rresp != 2'b00) begin
            fail($sformatf("read of 0x%03h answered %0d, not OKAY", address, rresp));
        end
        reads_done++;
        read_busy = 0;
    endtask

    // Check the slave's side of every handshake
    int address_count = 0;
    int data_count = 0;
    int response_count = 0;
    int read_count = 0;
    int read_data_count = 0;
    bit reset_seen = 0;
    bit reset_sampled = 0;
    bit previous_b_stalled = 0;
    bit previous_r_stalled = 0;
    logic [1:0] previous_bresp;
    logic [1:0] previous_rresp;
    logic [31:0] previous_rdata;

    always @(posedge aclk) begin
        // outputs after an edge that sampled the reset
        if (reset_sampled) begin
            if (awready !== 0 || wready !== 0 || arready !== 0 || bvalid !== 0 || rvalid !== 0 || irq !== 0) begin
                fail($sformatf("outputs not low in reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                               awready, wready, arready, bvalid, rvalid, irq));
            end
        end else if (reset_seen) begin
            if ($isunknown({awready, wready, arready, bvalid, rvalid, irq})) begin
                fail("unknown value on an AXI output after reset");
            end
        end

        if (reset_sampled) begin
            address_count = 0;
            data_count = 0;
            response_count = 0;
            read_count = 0;
            read_data_count = 0;
            previous_b_stalled = 0;
            previous_r_stalled = 0;
        end else if (reset_seen) begin
            // responses held until taken
            if (previous_b_stalled && (bvalid !== 1 || bresp !== previous_bresp)) begin
                fail("bvalid or bresp changed before bready");
            end
            if (previous_r_stalled && (rvalid !== 1 || rresp !== previous_rresp || rdata !== previous_rdata)) begin
                fail("rvalid, rresp or rdata changed before rready");
            end

            // no response without a request
            if (awvalid && awready) begin
                address_count++;
            end
            if (wvalid && wready) begin
                data_count++;
            end
            if (arvalid && arready) begin
                read_count++;
            end
            if (bvalid && bready) begin
                response_count++;
                if (response_count > address_count || response_count > data_count) begin
                    fail("write response without a write");
                end
            end
            if (rvalid && rready) begin
                read_data_count++;
                if (read_data_count > read_count) begin
                    fail("read data without a read");
                end
            end
            previous_b_stalled = bvalid === 1 && bready !== 1;
            previous_r_stalled = rvalid === 1 && rready !== 1;
            previous_bresp = bresp;
            previous_rresp = rresp;
            previous_rdata = rdata;
        end

        reset_sampled = !aresetn;
        if (!aresetn) begin
            reset_seen = 1;
        end
    end

endmodule
