// Reset port register and pipeline
module amla_reset_pipeline #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic reset_n,
    output logic reset,
    output logic pending,
    output logic quiet
);

    logic              sampled;
    logic [STAGES-1:0] stage;

    // Sample the pin, then carry the reset out to the domain
    always_ff @(posedge clk) begin
        sampled <= reset_n;
        stage   <= {stage[STAGES-2:0], !sampled};
    end

    assign reset = stage[STAGES-1];

    // Any register of the pipeline still in reset
    assign pending = !sampled || stage != '0;

    // Port outputs go quiet from the edge that samples the pin low
    assign quiet = !reset_n || pending;

endmodule
