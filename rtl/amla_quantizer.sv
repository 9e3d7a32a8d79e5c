// Triangle quantizer
module amla_quantizer (
    input  logic         clk,
    input  logic         reset,

    input  logic         in_valid,
    input  logic         in_first,
    input  logic         in_last,
    input  logic         in_buffer,
    input  logic [7:0]   in_index,
    input  logic [31:0]  in_id,
    input  logic [287:0] in_data,
    input  logic         in_load_descriptor,
    input  logic [7:0]   in_exponent,
    input  logic [95:0]  in_origin,

    output logic         id_write,
    output logic         id_buffer,
    output logic [7:0]   id_index,
    output logic [31:0]  id_data,

    output logic         box_write,
    output logic         box_buffer,
    output logic [7:0]   box_index,
    output logic [59:0]  box_data,

    output logic         key_valid,
    output logic [29:0]  key,
    output logic [7:0]   key_index,
    output logic         key_last
);

    localparam int STAGES = 7;

    // Beat control along the pipeline; first ends at the origin load and buffer at the box write
    logic [STAGES-1:0] valid;
    logic              first [3];
    logic              last [STAGES];
    logic              buffer [STAGES-1];
    logic [7:0]        index [STAGES];

    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= '0;
        end else begin
            valid <= {valid[STAGES-2:0], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        first[0]  <= in_first;
        last[0]   <= in_last;
        buffer[0] <= in_buffer;
        index[0]  <= in_index;
        for (int stage = 1; stage < STAGES; stage++) begin
            last[stage]  <= last[stage-1];
            index[stage] <= index[stage-1];
        end
        for (int stage = 1; stage < 3; stage++) begin
            first[stage] <= first[stage-1];
        end
        for (int stage = 1; stage < STAGES - 1; stage++) begin
            buffer[stage] <= buffer[stage-1];
        end
    end

    // Input registers
    logic [31:0]  input_id;
    logic [287:0] input_data;
    logic [7:0]   chunk_exponent;
    logic [95:0]  chunk_origin;

    always_ff @(posedge clk) begin
        input_id   <= in_id;
        input_data <= in_data;
        if (in_load_descriptor) begin
            chunk_exponent <= in_exponent;
            chunk_origin   <= in_origin;
        end
    end

    // Write the ID in arrival order
    assign id_write  = valid[0];
    assign id_buffer = buffer[0];
    assign id_index  = index[0];
    assign id_data   = input_id;

    // Convert vertices and origin to grid integers; the origin cells load with a chunk's first triangle and hold
    logic signed [31:0] vertex_grid [9];
    logic               vertex_nan [9];
    logic signed [31:0] origin_grid [3];

    for (genvar coordinate = 0; coordinate < 9; coordinate++) begin : g_vertex
        amla_grid_converter u_converter (
            .clk      (clk),
            .value    (input_data[32*coordinate +: 32]),
            .exponent (chunk_exponent),
            .load     (1'b1),
            .grid     (vertex_grid[coordinate]),
            .nan      (vertex_nan[coordinate])
        );
    end

    for (genvar axis = 0; axis < 3; axis++) begin : g_origin
        amla_grid_converter #(
            .NAN_FLAG (1'b0)
        ) u_converter (
            .clk      (clk),
            .value    (chunk_origin[32*axis +: 32]),
            .exponent (chunk_exponent),
            .load     (valid[2] && first[2]),
            .grid     (origin_grid[axis]),
            .nan      ()
        );
    end

    // Clamp each coordinate into the grid
    logic [9:0] grid_cell [9];
    logic       grid_cell_nan [9];

    always_ff @(posedge clk) begin
        for (int coordinate = 0; coordinate < 9; coordinate++) begin
            logic signed [33:0] offset;
            offset = 34'(vertex_grid[coordinate]) - 34'(origin_grid[coordinate % 3]);
            if (offset < 0) begin
                grid_cell[coordinate] <= 10'd0;
            end else if (offset > 34'sd1023) begin
                grid_cell[coordinate] <= 10'd1023;
            end else begin
                grid_cell[coordinate] <= offset[9:0];
            end
            grid_cell_nan[coordinate] <= vertex_nan[coordinate];
        end
    end

    // Take the box and the cell sum of the three vertices
    logic [9:0]  box_low [3];
    logic [9:0]  box_high [3];
    logic [11:0] cell_sum [3];
    logic        axis_nan [3];

    always_ff @(posedge clk) begin
        for (int axis = 0; axis < 3; axis++) begin
            logic [9:0] a;
            logic [9:0] b;
            logic [9:0] c;
            logic       a_below_b;
            logic       a_below_c;
            logic       b_below_c;
            a = grid_cell[axis];
            b = grid_cell[axis + 3];
            c = grid_cell[axis + 6];
            a_below_b = a < b;
            a_below_c = a < c;
            b_below_c = b < c;
            axis_nan[axis] <= grid_cell_nan[axis] || grid_cell_nan[axis + 3] || grid_cell_nan[axis + 6];
            cell_sum[axis] <= {2'b00, a} + {2'b00, b} + {2'b00, c};
            if (grid_cell_nan[axis] || grid_cell_nan[axis + 3] || grid_cell_nan[axis + 6]) begin
                box_low[axis]  <= 10'd0;
                box_high[axis] <= 10'd1023;
            end else begin
                box_low[axis]  <= (a_below_b && a_below_c) ? a : (b_below_c ? b : c);
                box_high[axis] <= (!a_below_b && !a_below_c) ? a : (!b_below_c ? b : c);
            end
        end
    end

    // Write the box in arrival order
    assign box_write  = valid[5];
    assign box_buffer = buffer[5];
    assign box_index  = index[5];
    assign box_data   = {box_high[2], box_low[2], box_high[1], box_low[1], box_high[0], box_low[0]};

    // Divide the cell sums by three and interleave; s * 2731 >> 13 equals s / 3 for every sum up to 3069
    logic [9:0]  centroid [3];
    logic [29:0] morton;

    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            centroid[axis] = axis_nan[axis] ? 10'd511 : 10'((23'(cell_sum[axis]) * 23'd2731) >> 13);
        end
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            morton[3*bit_index+2] = centroid[0][bit_index];
            morton[3*bit_index+1] = centroid[1][bit_index];
            morton[3*bit_index]   = centroid[2][bit_index];
        end
    end

    always_ff @(posedge clk) begin
        key <= morton;
    end

    assign key_valid = valid[6];
    assign key_index = index[6];
    assign key_last  = last[6];

endmodule
