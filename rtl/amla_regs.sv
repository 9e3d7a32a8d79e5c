// AXI4-Lite register block
module amla_regs #(
    parameter int LANES = 2
) (
    input  logic               clk,
    input  logic               reset,
    input  logic               quiet,

    input  logic [11:0]        awaddr,
    input  logic               awvalid,
    output logic               awready,
    input  logic [31:0]        wdata,
    input  logic [3:0]         wstrb,
    input  logic               wvalid,
    output logic               wready,
    output logic               bvalid,
    input  logic               bready,
    input  logic [11:0]        araddr,
    input  logic               arvalid,
    output logic               arready,
    output logic [31:0]        rdata,
    output logic               rvalid,
    input  logic               rready,
    output logic               irq,

    input  logic [2:0]         lane_tag [LANES],
    output logic               lane_armed [LANES],
    output logic [7:0]         lane_exponent [LANES],
    output logic [95:0]        lane_origin [LANES],
    output logic [25:0]        lane_node_base [LANES],
    output logic [25:0]        lane_prim_base [LANES],

    output logic [7:0]         release_toggle,

    input  logic               event_request,
    input  logic [7:0]         event_done,
    input  logic [8:0]         event_count [8],
    input  logic [23:0]        event_error,
    output logic               event_acknowledge,

    input  logic               stale_busy
);

    localparam logic [31:0] IDENTITY = 32'h414D_4C41;

    // Register contents
    logic [31:0] origin_x [8];
    logic [31:0] origin_y [8];
    logic [31:0] origin_z [8];
    logic [7:0]  exponent [8];
    logic [7:0]  armed;
    logic [25:0] node_base [8];
    logic [25:0] prim_base [8];
    logic [8:0]  count [8];
    logic [7:0]  done;
    logic [23:0] error;
    logic [1:0]  irq_enable;
    logic [1:0]  irq_status;

    // Write and read requests behind the port
    logic        write_address_held;
    logic [11:2] write_address;
    logic        write_data_held;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        read_address_held;
    logic [11:2] read_address;

    logic write_now;
    logic read_now;

    assign write_now = write_address_held && write_data_held && !bvalid;
    assign read_now  = read_address_held && !rvalid;

    // Capture requests on the pins
    always_ff @(posedge clk) begin
        if (reset) begin
            write_address_held <= 1'b0;
            write_data_held    <= 1'b0;
            read_address_held  <= 1'b0;
        end else begin
            if (awready) begin
                write_address_held <= awvalid;
            end else if (write_now) begin
                write_address_held <= 1'b0;
            end
            if (wready) begin
                write_data_held <= wvalid;
            end else if (write_now) begin
                write_data_held <= 1'b0;
            end
            if (arready) begin
                read_address_held <= arvalid;
            end else if (read_now) begin
                read_address_held <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (awready) begin
            write_address <= awaddr[11:2];
        end
        if (wready) begin
            write_data   <= wdata;
            write_strobe <= wstrb;
        end
        if (arready) begin
            read_address <= araddr[11:2];
        end
    end

    // Offer each ready for one cycle at a time, so that a registered ready never takes a second request. A request
    // is taken only while no response waits, so a write is performed at the edge after its second half arrives and
    // a claim release reaches the core in time.
    always_ff @(posedge clk) begin
        if (reset || quiet) begin
            awready <= 1'b0;
            wready  <= 1'b0;
            arready <= 1'b0;
        end else begin
            awready <= !awready && !write_address_held && !bvalid;
            wready  <= !wready && !write_data_held && !bvalid;
            arready <= !arready && !read_address_held && !rvalid;
        end
    end

    // Hold responses until taken
    always_ff @(posedge clk) begin
        if (reset || quiet) begin
            bvalid <= 1'b0;
            rvalid <= 1'b0;
        end else begin
            bvalid <= write_now || (bvalid && !bready);
            rvalid <= read_now || (rvalid && !rready);
        end
    end

    // Decode the write
    logic [31:0] mask;
    logic        write_global;
    logic        write_slot;
    logic [2:0]  write_tag;
    logic [2:0]  write_field;

    assign mask         = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
    assign write_global = write_now && write_address[11:8] == 4'h0 && write_address[7:5] == 3'd0;
    assign write_slot   = write_now && write_address[11:8] == 4'h1;
    assign write_tag    = write_address[7:5];
    assign write_field  = write_address[4:2];

    logic [23:0] clear;
    logic        clear_done;
    logic        clear_error;
    logic        clear_status;
    logic        write_enable_register;

    assign clear                 = write_data[23:0] & mask[23:0];
    assign clear_done            = write_global && write_address[4:2] == 3'd2;
    assign clear_error           = write_global && write_address[4:2] == 3'd3;
    assign write_enable_register = write_global && write_address[4:2] == 3'd4;
    assign clear_status          = write_global && write_address[4:2] == 3'd5;

    // Take core events
    logic event_take;
    assign event_take = event_request && !event_acknowledge;

    always_ff @(posedge clk) begin
        if (reset) begin
            event_acknowledge <= 1'b0;
        end else begin
            event_acknowledge <= event_request;
        end
    end

    // Flags, counts and interrupt
    always_ff @(posedge clk) begin
        if (reset) begin
            done       <= '0;
            error      <= '0;
            irq_enable <= '0;
            irq_status <= '0;
            for (int tag = 0; tag < 8; tag++) begin
                count[tag] <= '0;
            end
        end else begin
            done <= (done & ~(clear_done ? clear[7:0] : 8'd0)) | (event_take ? event_done : 8'd0);
            error <= (error & ~(clear_error ? clear[23:0] : 24'd0)) | (event_take ? event_error : 24'd0);
            if (write_enable_register) begin
                irq_enable <= (irq_enable & ~mask[1:0]) | (write_data[1:0] & mask[1:0]);
            end
            irq_status[0] <= (irq_status[0] && !(clear_status && clear[0])) || (event_take && event_done != 8'd0);
            irq_status[1] <= (irq_status[1] && !(clear_status && clear[1])) || (event_take && event_error != 24'd0);
            for (int tag = 0; tag < 8; tag++) begin
                if (event_take && event_done[tag]) begin
                    count[tag] <= event_count[tag];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || quiet) begin
            irq <= 1'b0;
        end else begin
            irq <= (irq_status & irq_enable) != 2'd0;
        end
    end

    // Descriptors
    always_ff @(posedge clk) begin
        if (reset) begin
            armed          <= '0;
            release_toggle <= '0;
            for (int tag = 0; tag < 8; tag++) begin
                origin_x[tag]  <= '0;
                origin_y[tag]  <= '0;
                origin_z[tag]  <= '0;
                exponent[tag]  <= '0;
                node_base[tag] <= '0;
                prim_base[tag] <= '0;
            end
        end else if (write_slot) begin
            case (write_field)
                3'd0: origin_x[write_tag] <= (origin_x[write_tag] & ~mask) | (write_data & mask);
                3'd1: origin_y[write_tag] <= (origin_y[write_tag] & ~mask) | (write_data & mask);
                3'd2: origin_z[write_tag] <= (origin_z[write_tag] & ~mask) | (write_data & mask);
                3'd3: begin
                    if (write_strobe[0]) begin
                        exponent[write_tag] <= write_data[7:0];
                    end
                    if (write_strobe[3]) begin
                        armed[write_tag] <= write_data[31];
                        release_toggle[write_tag] <= release_toggle[write_tag] ^ write_data[31];
                    end
                end
                3'd4: node_base[write_tag] <= (node_base[write_tag] & ~mask[31:6]) | (write_data[31:6] & mask[31:6]);
                3'd5: prim_base[write_tag] <= (prim_base[write_tag] & ~mask[31:6]) | (write_data[31:6] & mask[31:6]);
                default: ;
            endcase
        end
    end

    // Read multiplexer
    logic [31:0] read_value;
    logic [2:0]  read_tag;

    assign read_tag = read_address[7:5];

    always_comb begin
        read_value = 32'd0;
        if (read_address[11:8] == 4'h0 && read_address[7:5] == 3'd0) begin
            case (read_address[4:2])
                3'd0: read_value = IDENTITY;
                3'd1: read_value = {15'd0, stale_busy, 16'd0};
                3'd2: read_value = {24'd0, done};
                3'd3: read_value = {8'd0, error};
                3'd4: read_value = {30'd0, irq_enable};
                3'd5: read_value = {30'd0, irq_status};
                default: ;
            endcase
        end else if (read_address[11:8] == 4'h1) begin
            case (read_address[4:2])
                3'd0: read_value = origin_x[read_tag];
                3'd1: read_value = origin_y[read_tag];
                3'd2: read_value = origin_z[read_tag];
                3'd3: read_value = {armed[read_tag], 23'd0, exponent[read_tag]};
                3'd4: read_value = {node_base[read_tag], 6'd0};
                3'd5: read_value = {prim_base[read_tag], 6'd0};
                3'd6: read_value = {23'd0, count[read_tag]};
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (read_now) begin
            rdata <= read_value;
        end
    end

    // Descriptor of each lane's tag
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign lane_armed[lane]     = armed[lane_tag[lane]];
        assign lane_exponent[lane]  = exponent[lane_tag[lane]];
        assign lane_origin[lane]    = {origin_z[lane_tag[lane]], origin_y[lane_tag[lane]], origin_x[lane_tag[lane]]};
        assign lane_node_base[lane] = node_base[lane_tag[lane]];
        assign lane_prim_base[lane] = prim_base[lane_tag[lane]];
    end

endmodule
