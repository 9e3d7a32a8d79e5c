// Check of the word that the builder takes from record buffer 1's ID
// memory, bound into the builder
//
// Mutant 18 of the lane's draw ties the enable of record buffer 1's ID
// memory to 1, so the memory reads on every lane clock edge, where the
// design reads it only when it is written or read. Both write the same
// words, so after a lane clock edge on which the builder read buffer 1 both
// hold the same word. The builder takes the record store's word into its
// third front stage (f3_id, read by the primitive packer alone) on each edge
// with advance high. Asserted: whenever the word may differ (buffer 1
// selected and not read on the last lane clock edge), the stage that the
// word enters is left invalid, so the packer takes it with id_valid low
// (the packer proof).
//
// The record store selects the buffer of the last read, as amla_record_store
// does.
module builder_id_word_check (
    input logic lane_clk,
    input logic reset,
    input logic rs_read,
    input logic rs_buffer,
    input logic advance,
    input logic f2_valid
);
    logic selected;
    logic read_one;

    always_ff @(posedge lane_clk) begin
        if (rs_read) selected <= rs_buffer;
        read_one <= rs_read && rs_buffer;
    end

    always_comb if (!reset && advance && f2_valid) assert (!(selected && !read_one));
endmodule

bind amla_builder builder_id_word_check u_id_word_check (
    .lane_clk(lane_clk), .reset(reset), .rs_read(rs_read), .rs_buffer(rs_buffer), .advance(advance),
    .f2_valid(f2_valid));
