// Primitive list packer
module amla_primitive_packer (
    input  logic         clk,
    input  logic         reset,

    input  logic         id_valid,
    input  logic [31:0]  id,
    input  logic         id_last,
    input  logic [1:0]   id_chunk,
    input  logic [103:0] prim_bases,

    output logic         line_valid,
    output logic [25:0]  line_address,
    output logic [511:0] line_data,
    input  logic         line_take,

    output logic         hold
);

    logic [31:0]  slots [16];
    logic [3:0]   position;
    logic [3:0]   line_number;
    logic [31:0]  waiting_id [2];
    logic [1:0]   waiting_last;
    logic [1:0]   waiting_chunk [2];
    logic [1:0]   waiting_count;
    logic         assembly_free;
    logic         source_valid;
    logic [31:0]  source_id;
    logic         source_last;
    logic [1:0]   source_chunk;
    logic         write;
    logic         completes;
    logic         push;
    logic [25:0]  base;

    // Take IDs from the waiting entries first, in arrival order
    assign assembly_free = ~line_valid | line_take;
    assign source_valid  = (waiting_count != 2'd0) | id_valid;
    assign source_id     = (waiting_count != 2'd0) ? waiting_id[0] : id;
    assign source_last   = (waiting_count != 2'd0) ? waiting_last[0] : id_last;
    assign source_chunk  = (waiting_count != 2'd0) ? waiting_chunk[0] : id_chunk;
    assign write         = assembly_free & source_valid;
    assign completes     = write & (position == 4'd15 | source_last);
    assign push          = id_valid & ~(write & waiting_count == 2'd0);
    assign base          = prim_bases[26 * source_chunk +: 26];

    // Fill the line
    always_ff @(posedge clk) begin
        if (reset) begin
            line_valid  <= 1'b0;
            position    <= 4'd0;
            line_number <= 4'd0;
        end else begin
            if (line_take) begin
                line_valid <= 1'b0;
            end
            if (write) begin
                if (completes) begin
                    line_valid  <= 1'b1;
                    position    <= 4'd0;
                    line_number <= source_last ? 4'd0 : line_number + 4'd1;
                end else begin
                    position <= position + 4'd1;
                end
            end
        end
    end

    // Start each line from zeros, so that a chunk's short last line is padded
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 16; slot++) begin
            if (write && position == 4'(slot)) begin
                slots[slot] <= source_id;
            end else if (write && position == 4'd0) begin
                slots[slot] <= 32'd0;
            end
        end
        if (write && position == 4'd0) begin
            line_address <= (line_number == 4'd0) ? base : line_address + 26'd1;
        end
    end

    // Queue IDs that arrive while a finished line waits
    always_ff @(posedge clk) begin
        if (reset) begin
            waiting_count <= 2'd0;
        end else begin
            waiting_count <= waiting_count - {1'b0, write && waiting_count != 2'd0} + {1'b0, push};
        end
    end

    always_ff @(posedge clk) begin
        if (write && waiting_count != 2'd0) begin
            waiting_id[0]    <= waiting_id[1];
            waiting_last[0]  <= waiting_last[1];
            waiting_chunk[0] <= waiting_chunk[1];
        end
        if (push) begin
            if (waiting_count == 2'd0 || (waiting_count == 2'd1 && write)) begin
                waiting_id[0]    <= id;
                waiting_last[0]  <= id_last;
                waiting_chunk[0] <= id_chunk;
            end else begin
                waiting_id[1]    <= id;
                waiting_last[1]  <= id_last;
                waiting_chunk[1] <= id_chunk;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(push && waiting_count == 2'd2 && !write))
                else $error("primitive packer lost an ID");
        end
    end

    // Hold the lane while a finished line is refused or IDs wait
    assign hold = (line_valid & ~line_take) | (waiting_count != 2'd0) | push;

    for (genvar slot = 0; slot < 16; slot++) begin : g_data
        assign line_data[32 * slot +: 32] = slots[slot];
    end

endmodule
