// Proof top: tree builder against the released builder

// Both copies run on one clock and on one lane clock from the lane's clock
// gate, opened by run or reset with scan_en at 0, with every input free.
module builder_miter (
    (* gclk *) input logic step_clk,
    input  logic             reset,
    input  logic             run,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [29:0]      in_key,
    input  logic [7:0]       in_index,
    input  logic             in_last,
    input  logic [59:0]      rs_box,
    input  logic [31:0]      rs_id,
    input  logic [1:0][25:0] ctx_node_base,
    input  logic [1:0][25:0] ctx_prim_base,
    input  logic             record_take,
    input  logic             job_take,
    input  logic [1:0]       job_leaving,
    input  logic [1:0]       row_release,
    input  logic [13:0]      row_release_row,
    input  logic             build_done,
    input  logic [1:0]       build_chunk,
    input  logic             prim_take
);

    // Rise once every two steps
    logic clk = 1'b0;

    always_ff @(posedge step_clk) begin
        clk <= !clk;
    end

    logic lane_clk;

    amla_clock_gate u_gate (
        .clk         (clk),
        .enable      (run || reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    always_comb begin
        assume (!scan_en);
    end

    // Outputs, grouped by port
    localparam int LINE_WIDTH   = 1 + 1 + 8 + 1 + 1;
    localparam int RECORD_WIDTH = 1 + 26 + 8 + 8;
    localparam int JOB_WIDTH    = 1 + 1 + 4 + 64 + 64 + 8 + 60 + 6 + 8 + 2;
    localparam int BOX_WIDTH    = 1 + 1 + 7 + 60;
    localparam int PRIM_WIDTH   = 1 + 26 + 512;

    logic [LINE_WIDTH-1:0]   control [2];
    logic [RECORD_WIDTH-1:0] record [2];
    logic [JOB_WIDTH-1:0]    job [2];
    logic [BOX_WIDTH-1:0]    box [2];
    logic [103:0]            node_bases [2];
    logic [PRIM_WIDTH-1:0]   prim [2];

    released_amla_builder u_released (
        .clk(clk), .lane_clk(lane_clk), .run(run), .reset(reset),
        .in_valid(in_valid), .in_key(in_key), .in_index(in_index), .in_last(in_last),
        .rs_read(control[0][11]), .rs_buffer(control[0][10]), .rs_index(control[0][9:2]),
        .rs_box(rs_box), .rs_id(rs_id), .ctx_node_base(ctx_node_base), .ctx_prim_base(ctx_prim_base),
        .buffer_release(control[0][1]), .hold_request(control[0][0]),
        .record_valid(record[0][42]), .record_address(record[0][41:16]), .record_first(record[0][15:8]),
        .record_extra(record[0][7:0]), .record_take(record_take),
        .job_valid(job[0][217]), .job_parent(job[0][216]), .job_count(job[0][215:212]),
        .job_rows(job[0][211:148]), .job_refs(job[0][147:84]), .job_leaves(job[0][83:76]),
        .job_box(job[0][75:16]), .job_exponents(job[0][15:10]), .job_index(job[0][9:2]),
        .job_chunk(job[0][1:0]), .job_take(job_take), .job_leaving(job_leaving),
        .box_write(box[0][68]), .box_memory(box[0][67]), .box_row(box[0][66:60]), .box_data(box[0][59:0]),
        .row_release(row_release), .row_release_row(row_release_row),
        .node_bases(node_bases[0]), .build_done(build_done), .build_chunk(build_chunk),
        .prim_valid(prim[0][538]), .prim_address(prim[0][537:512]), .prim_data(prim[0][511:0]),
        .prim_take(prim_take));

    amla_builder u_grade (
        .clk(clk), .lane_clk(lane_clk), .run(run), .reset(reset),
        .in_valid(in_valid), .in_key(in_key), .in_index(in_index), .in_last(in_last),
        .rs_read(control[1][11]), .rs_buffer(control[1][10]), .rs_index(control[1][9:2]),
        .rs_box(rs_box), .rs_id(rs_id), .ctx_node_base(ctx_node_base), .ctx_prim_base(ctx_prim_base),
        .buffer_release(control[1][1]), .hold_request(control[1][0]),
        .record_valid(record[1][42]), .record_address(record[1][41:16]), .record_first(record[1][15:8]),
        .record_extra(record[1][7:0]), .record_take(record_take),
        .job_valid(job[1][217]), .job_parent(job[1][216]), .job_count(job[1][215:212]),
        .job_rows(job[1][211:148]), .job_refs(job[1][147:84]), .job_leaves(job[1][83:76]),
        .job_box(job[1][75:16]), .job_exponents(job[1][15:10]), .job_index(job[1][9:2]),
        .job_chunk(job[1][1:0]), .job_take(job_take), .job_leaving(job_leaving),
        .box_write(box[1][68]), .box_memory(box[1][67]), .box_row(box[1][66:60]), .box_data(box[1][59:0]),
        .row_release(row_release), .row_release_row(row_release_row),
        .node_bases(node_bases[1]), .build_done(build_done), .build_chunk(build_chunk),
        .prim_valid(prim[1][538]), .prim_address(prim[1][537:512]), .prim_data(prim[1][511:0]),
        .prim_take(prim_take));

    // Reset held over the first two clock edges
    logic [2:0] steps = 3'd0;
    logic       started;

    always_ff @(posedge step_clk) begin
        if (steps != 3'd7) begin
            steps <= steps + 3'd1;
        end
    end

    assign started = steps > 3'd5;

    always_comb begin
        if (!started) begin
            assume (reset);
        end
    end

    // Every output in every step
    always_comb begin
        if (started) begin
            assert (control[1] == control[0]);
            assert (record[1] == record[0]);
            assert (job[1] == job[0]);
            assert (box[1] == box[0]);
            assert (node_bases[1] == node_bases[0]);
            assert (prim[1] == prim[0]);
        end
    end

endmodule
