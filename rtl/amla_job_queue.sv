// Encoder job queue
module amla_job_queue #(
    parameter int WIDTH = 217,
    parameter int DEPTH = 4
) (
    input  logic               clk,
    input  logic               reset,

    input  logic [1:0]         write_valid,
    input  logic [WIDTH-1:0]   write_data [2],

    output logic               read_valid,
    output logic [WIDTH-1:0]   read_data,
    input  logic               read_take,

    output logic [3:0]         free_count
);

    localparam int POINTER = $clog2(DEPTH);

    logic [WIDTH-1:0]   entries [DEPTH];
    logic [POINTER-1:0] write_pointer;
    logic [POINTER-1:0] read_pointer;
    logic [3:0]         used;
    logic [1:0]         write_total;
    logic [POINTER-1:0] target [2];

    // Place the ports' writes one after another
    assign target[0]   = write_pointer;
    assign target[1]   = (write_valid[0] && write_pointer == POINTER'(DEPTH - 1)) ? '0
                       : write_pointer + POINTER'(write_valid[0]);
    assign write_total = 2'(write_valid[0]) + 2'(write_valid[1]);

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            for (int port = 0; port < 2; port++) begin
                if (write_valid[port] && target[port] == POINTER'(entry)) begin
                    entries[entry] <= write_data[port];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            used          <= 4'd0;
        end else begin
            if (write_valid[1]) begin
                write_pointer <= (target[1] == POINTER'(DEPTH - 1)) ? '0 : target[1] + POINTER'(1);
            end else if (write_valid[0]) begin
                write_pointer <= target[1];
            end
            if (read_take) begin
                read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + POINTER'(1);
            end
            used          <= used + 4'(write_total) - 4'(read_take);
        end
    end

    assign read_valid = used != 4'd0;
    assign free_count = 4'(DEPTH) - used;

    // Read through a power-of-two list of rows; the pointer never passes DEPTH - 1, and the rows above it repeat
    // the last entries, so that every index is in range and the read needs no more logic than a plain mux
    logic [WIDTH-1:0] head_rows [2**POINTER];

    for (genvar row = 0; row < 2**POINTER; row++) begin : g_head_rows
        assign head_rows[row] = entries[(row < DEPTH) ? row : row - (2**POINTER - DEPTH)];
    end

    assign read_data = head_rows[read_pointer];

endmodule
