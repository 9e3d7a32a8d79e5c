// Build events toward the register block
module amla_event_collector #(
    parameter int LANES = 2
) (
    input  logic       clk,
    input  logic       reset,
    input  logic       clear,

    input  logic       done_valid [LANES],
    input  logic [2:0] done_tag [LANES],
    input  logic [8:0] done_count [LANES],
    input  logic       error_valid [LANES],
    input  logic [2:0] error_tag [LANES],
    input  logic [2:0] error_kind [LANES],

    output logic       event_request,
    output logic [7:0] event_done,
    output logic [8:0] event_count [8],
    output logic [23:0] event_error,
    input  logic       event_acknowledge
);

    // Events waiting for the next transfer
    logic [7:0]  pending_done;
    logic [8:0]  pending_count [8];
    logic [23:0] pending_error;

    logic [7:0]  arriving_done;
    logic [8:0]  arriving_count [8];
    logic [23:0] arriving_error;

    always_comb begin
        arriving_done  = '0;
        arriving_error = '0;
        for (int tag = 0; tag < 8; tag++) begin
            arriving_count[tag] = pending_count[tag];
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (done_valid[lane]) begin
                arriving_done[done_tag[lane]] = 1'b1;
                arriving_count[done_tag[lane]] = done_count[lane];
            end
            if (error_valid[lane]) begin
                arriving_error = arriving_error | (24'(error_kind[lane]) << (3 * error_tag[lane]));
            end
        end
    end

    // Send a snapshot when the previous transfer has finished both phases
    logic send;
    assign send = !event_request && !event_acknowledge && (pending_done != 8'd0 || pending_error != 24'd0);

    always_ff @(posedge clk) begin
        if (reset || clear) begin
            event_request <= 1'b0;
            pending_done  <= '0;
            pending_error <= '0;
        end else begin
            if (send) begin
                event_request <= 1'b1;
                pending_done  <= arriving_done;
                pending_error <= arriving_error;
            end else begin
                if (event_acknowledge) begin
                    event_request <= 1'b0;
                end
                pending_done  <= pending_done | arriving_done;
                pending_error <= pending_error | arriving_error;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int tag = 0; tag < 8; tag++) begin
            pending_count[tag] <= arriving_count[tag];
        end
        if (send) begin
            event_done  <= pending_done;
            event_error <= pending_error;
            for (int tag = 0; tag < 8; tag++) begin
                event_count[tag] <= pending_count[tag];
            end
        end
    end

endmodule
