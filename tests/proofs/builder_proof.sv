// Proof top: the lane's builder under the lane's clock gate
//
// The builder runs on the lane clock, which the lane's clock gate opens on
// run or reset (scan_en at 0), with run free and every other builder input
// free. Reset is held over the first two clock edges. Assumed: the sorted
// stream leaves no gap inside a chunk, which the sorter stage proofs give
// for chunks of up to 256 entries. The assertions are bound into the
// builder by the check file that each proof reads beside this one.
module builder_proof (
    (* gclk *) input logic step_clk,
    input  logic         reset,
    input  logic         run,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [29:0]  in_key,
    input  logic [7:0]   in_index,
    input  logic         in_last,
    input  logic [59:0]  rs_box,
    input  logic [31:0]  rs_id,
    input  logic [1:0][25:0] ctx_node_base,
    input  logic [1:0][25:0] ctx_prim_base,
    input  logic         record_take,
    input  logic         job_take,
    input  logic [1:0]   job_leaving,
    input  logic [1:0]   row_release,
    input  logic [13:0]  row_release_row,
    input  logic         build_done,
    input  logic [1:0]   build_chunk,
    input  logic         prim_take
);
    // The clock: one rising edge every two steps of the proof
    logic clk = 1'b0;

    always_ff @(posedge step_clk) clk <= !clk;

    // The lane's clock gate, opened by run or reset, with scan_en at 0
    logic lane_clk;

    amla_clock_gate u_gate (
        .clk         (clk),
        .enable      (run || reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    always_comb assume (!scan_en);

    amla_builder u_builder (
        .clk(clk), .lane_clk(lane_clk), .run(run), .reset(reset),
        .in_valid(in_valid), .in_key(in_key), .in_index(in_index), .in_last(in_last),
        .rs_read(), .rs_buffer(), .rs_index(), .rs_box(rs_box), .rs_id(rs_id),
        .ctx_node_base(ctx_node_base), .ctx_prim_base(ctx_prim_base), .buffer_release(), .hold_request(),
        .record_valid(), .record_address(), .record_first(), .record_extra(), .record_take(record_take),
        .job_valid(), .job_parent(), .job_count(), .job_rows(), .job_refs(), .job_leaves(), .job_box(),
        .job_exponents(), .job_index(), .job_chunk(), .job_take(job_take), .job_leaving(job_leaving),
        .box_write(), .box_memory(), .box_row(), .box_data(), .row_release(row_release),
        .row_release_row(row_release_row), .node_bases(), .build_done(build_done), .build_chunk(build_chunk),
        .prim_valid(), .prim_address(), .prim_data(), .prim_take(prim_take));

    // Reset held over the first two clock edges
    logic [2:0] steps = 3'd0;
    logic       started;

    always_ff @(posedge step_clk) if (steps != 3'd7) steps <= steps + 3'd1;

    assign started = steps > 3'd5;

    always_comb if (!started) assume (reset);

    // The sorted stream leaves no gap inside a chunk
    logic in_chunk;

    always_ff @(posedge lane_clk) begin
        if (reset) in_chunk <= 1'b0;
        else if (in_valid) in_chunk <= !in_last;
    end

    always_comb if (started && !reset && in_chunk) assume (in_valid);
endmodule
