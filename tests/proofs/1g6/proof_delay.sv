// Delay line for proof tops
module proof_delay #(
    parameter int WIDTH = 1,
    parameter int DEPTH = 0
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] in,
    output logic [WIDTH-1:0] out
);

    if (DEPTH == 0) begin : g_through
        assign out = in;
    end else begin : g_line
        logic [WIDTH-1:0] line [DEPTH] = '{default: '0};

        always_ff @(posedge clk) begin
            line[0] <= in;
            for (int step = 1; step < DEPTH; step++) begin
                line[step] <= line[step - 1];
            end
        end

        assign out = line[DEPTH - 1];
    end

endmodule
