// Input rules of a sorter stage in a proof
module sort_input_rules #(
    parameter int LEVEL = 0
) (
    input  logic clk,
    input  logic reset,
    input  logic in_valid,
    input  logic in_last,
    output logic started
);

    // Reset in the first cycle only
    initial started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        assume (reset == !started);
    end

    // Runs of 2**LEVEL entries arrive with no gap inside, as the stage before delivers them
    localparam logic [8:0] IN_MASK = (9'd1 << LEVEL) - 9'd1;

    logic [8:0] in_position;
    logic       inside_in;

    always_ff @(posedge clk) begin
        if (reset) begin
            in_position <= '0;
            inside_in   <= 1'b0;
        end else if (in_valid) begin
            in_position <= in_last ? '0 : in_position + 9'd1;
            inside_in   <= !(in_last || ((in_position & IN_MASK) == IN_MASK));
        end
    end

    always_comb begin
        if (started && inside_in) begin
            assume (in_valid);
        end
    end

endmodule
