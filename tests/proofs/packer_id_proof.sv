// Proof top: the primitive packer with an invalid ID
//
// Two copies of the packer take the same inputs, except that the second
// copy's ID is any value while id_valid is low. Both start from the same
// state and are reset over the first two clock edges. IDs stop two cycles
// after the hold rises, as the builder's hold_request and the lane's run
// stop them. Asserted: after reset their outputs are the same, so an ID
// that arrives with id_valid low reaches no output.
module packer_id_proof (
    input  logic         clk,
    input  logic         reset,
    input  logic         id_valid,
    input  logic [31:0]  id,
    input  logic [31:0]  id_other,
    input  logic         id_last,
    input  logic [1:0]   id_chunk,
    input  logic [103:0] prim_bases,
    input  logic         line_take
);
    logic         line_valid [2];
    logic [25:0]  line_address [2];
    logic [511:0] line_data [2];
    logic         hold [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        amla_primitive_packer u_packer (
            .clk          (clk),
            .reset        (reset),
            .id_valid     (id_valid),
            .id           ((copy == 0 || id_valid) ? id : id_other),
            .id_last      (id_last),
            .id_chunk     (id_chunk),
            .prim_bases   (prim_bases),
            .line_valid   (line_valid[copy]),
            .line_address (line_address[copy]),
            .line_data    (line_data[copy]),
            .line_take    (line_take),
            .hold         (hold[copy])
        );
    end

    // Stop the IDs two cycles after the hold rises
    logic hold_request = 1'b0;
    logic run = 1'b1;

    always_ff @(posedge clk) begin
        hold_request <= reset ? 1'b0 : hold[0];
        run          <= reset ? 1'b1 : !hold_request;
    end

    always_comb if (!run) assume (!id_valid);

    // Reset over the first two clock edges
    logic [1:0] steps = 2'd0;

    always_ff @(posedge clk) if (steps != 2'd3) steps <= steps + 2'd1;

    always_comb if (steps < 2'd2) assume (reset);

    always_comb begin
        if (steps == 2'd3 && !reset) begin
            assert (line_valid[0] == line_valid[1]);
            assert (line_address[0] == line_address[1]);
            assert (line_data[0] == line_data[1]);
            assert (hold[0] == hold[1]);
        end
    end
endmodule
