// Proof top: one merge stage of the lane's sorter
//
// The sorter is clocked by the lane clock alone, so a stopped lane clock
// only leaves out edges and the proof runs on that clock as a free-running
// one. Assumed: each run of 2**LEVEL entries arrives at the stage with no
// gap inside it (a run ends at the chunk's last entry or at its 2**LEVEL-th).
// Asserted: each merged run of 2**(LEVEL+1) entries leaves with no gap
// inside it. The stage's output is the next stage's input, so the stages'
// proofs chain from the first stage, whose runs are single entries, to the
// last, whose merged runs are whole chunks of up to 256 entries.
module sorter_stage_proof #(
    parameter int LEVEL = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        in_valid,
    input  logic [38:0] in_entry
);
    logic        out_valid;
    logic [38:0] out_entry;

    if (LEVEL < 5) begin : g_registers
        amla_sort_stage #(.LEVEL(LEVEL)) u_stage (
            .clk(clk), .reset(reset), .in_valid(in_valid), .in_entry(in_entry),
            .out_valid(out_valid), .out_entry(out_entry));
    end else begin : g_memory
        amla_sort_stage_memory #(.LEVEL(LEVEL)) u_stage (
            .clk(clk), .reset(reset), .in_valid(in_valid), .in_entry(in_entry),
            .out_valid(out_valid), .out_entry(out_entry));
    end

    // Start in reset
    logic started = 1'b0;

    always_ff @(posedge clk) started <= 1'b1;

    always_comb if (!started) assume (reset);

    // Each entry's position within its chunk, at the input and the output.
    // Bit 0 of an entry is the chunk's last flag.
    localparam logic [8:0] IN_MASK  = (9'd1 << LEVEL) - 9'd1;
    localparam logic [8:0] OUT_MASK = (9'd2 << LEVEL) - 9'd1;

    logic [8:0] in_position;
    logic [8:0] out_position;
    logic       inside_in;
    logic       inside_out;

    always_ff @(posedge clk) begin
        if (reset) begin
            in_position  <= '0;
            out_position <= '0;
            inside_in    <= 1'b0;
            inside_out   <= 1'b0;
        end else begin
            if (in_valid) begin
                in_position <= in_entry[0] ? '0 : in_position + 9'd1;
                inside_in   <= !(in_entry[0] || ((in_position & IN_MASK) == IN_MASK));
            end
            if (out_valid) begin
                out_position <= out_entry[0] ? '0 : out_position + 9'd1;
                inside_out   <= !(out_entry[0] || ((out_position & OUT_MASK) == OUT_MASK));
            end
        end
    end

    always_comb if (started && !reset && inside_in) assume (in_valid);

    always_comb if (started && !reset && inside_out) assert (out_valid);
endmodule
