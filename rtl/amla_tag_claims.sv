// Build tag claims
module amla_tag_claims #(
    parameter int LANES = 2
) (
    input  logic       clk,
    input  logic       reset,
    input  logic       clear,

    input  logic [7:0] release_toggle,

    input  logic [2:0] lane_tag [LANES],
    input  logic       lane_start [LANES],
    output logic       lane_claimed [LANES]
);

    logic [7:0] claim;
    logic [7:0] toggle_seen;
    logic [7:0] released;

    // Turn each toggle of the register block into a one-cycle release
    assign released = release_toggle ^ toggle_seen;

    always_ff @(posedge clk) begin
        toggle_seen <= release_toggle;
    end

    // Lane 0 wins a tie on one tag
    logic [7:0] taken;

    always_comb begin
        taken = 8'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            logic busy;
            busy = (claim[lane_tag[lane]] && !released[lane_tag[lane]]) || taken[lane_tag[lane]];
            lane_claimed[lane] = busy;
            if (lane_start[lane] && !busy) begin
                taken[lane_tag[lane]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || clear) begin
            claim <= '0;
        end else begin
            claim <= (claim & ~released) | taken;
        end
    end

endmodule
