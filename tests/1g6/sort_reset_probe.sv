// Reset probe of the sorter's merge stages
// Bound in by the runner's --probe option only: it counts the reset edges
// that find a stage's second link fetch pending, which are the edges where
// a lost reset of that register would act.
module sort_reset_probe #(
    parameter int LEVEL = 5
) (
    input logic clk,
    input logic reset,
    input logic second_pending [2],
    input logic second_fetch [2]
);
    int hits = 0;

    always @(posedge clk) begin
        if (reset === 1'b1 && (second_pending[0] || second_pending[1] || second_fetch[0] || second_fetch[1])) begin
            hits++;
            $display("sort_reset_probe: stage %0d: reset edge with pending %b%b, fetch %b%b (%0d)", LEVEL,
                     second_pending[1], second_pending[0], second_fetch[1], second_fetch[0], hits);
        end
    end
endmodule

bind amla_sort_stage_memory sort_reset_probe #(.LEVEL(LEVEL)) u_reset_probe (
    .clk(clk), .reset(reset), .second_pending(second_pending), .second_fetch(second_fetch));
