// Node port arbiter
module amla_node_arbiter #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         quiet,

    input  logic         head_valid [LANES],
    input  logic [31:0]  head_address [LANES],
    input  logic [511:0] head_data [LANES],
    input  logic         head_build_last [LANES],
    input  logic [8:0]   head_count [LANES],
    output logic         head_take [LANES],

    output logic         node_valid,
    input  logic         node_ready,
    output logic [31:0]  node_addr,
    output logic [511:0] node_data,

    output logic         done_valid [LANES],
    output logic [8:0]   done_count
);

    // Round robin between the lane queues
    logic skid_valid;
    logic grant;
    logic take;

    if (LANES == 1) begin : g_single
        assign grant = 1'b0;
        assign take  = head_valid[0] && !skid_valid;
    end else begin : g_round_robin
        logic previous;

        assign grant = head_valid[LANES-1] && (!head_valid[0] || !previous);
        assign take  = (head_valid[0] || head_valid[LANES-1]) && !skid_valid;

        always_ff @(posedge clk) begin
            if (reset) begin
                previous <= 1'b0;
            end else if (take) begin
                previous <= grant;
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            head_take[lane] = take && grant == 1'(lane);
        end
    end

    logic [31:0]  chosen_address;
    logic [511:0] chosen_data;
    logic         chosen_build_last;
    logic [8:0]   chosen_count;

    always_comb begin
        chosen_address    = head_address[0];
        chosen_data       = head_data[0];
        chosen_build_last = head_build_last[0];
        chosen_count      = head_count[0];
        if (grant) begin
            chosen_address    = head_address[LANES-1];
            chosen_data       = head_data[LANES-1];
            chosen_build_last = head_build_last[LANES-1];
            chosen_count      = head_count[LANES-1];
        end
    end

    // Skid entry behind the output stage
    logic [31:0]  skid_address;
    logic [511:0] skid_data;
    logic         skid_build_last;
    logic [8:0]   skid_count;
    logic         skid_lane;

    // node_ready is not registered: it must reach only this enable and the skid valid, within its port budget
    logic load;
    assign load = !node_valid || node_ready;

    always_ff @(posedge clk) begin
        if (reset || quiet) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= !load && (skid_valid || take);
        end
    end

    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            skid_address    <= chosen_address;
            skid_data       <= chosen_data;
            skid_build_last <= chosen_build_last;
            skid_count      <= chosen_count;
            skid_lane       <= grant;
        end
    end

    // Output stage
    logic       out_build_last;
    logic [8:0] out_count;
    logic       out_lane;

    always_ff @(posedge clk) begin
        if (reset || quiet) begin
            node_valid <= 1'b0;
        end else if (load) begin
            node_valid <= skid_valid || take;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            node_addr      <= skid_valid ? skid_address : chosen_address;
            node_data      <= skid_valid ? skid_data : chosen_data;
            out_build_last <= skid_valid ? skid_build_last : chosen_build_last;
            out_count      <= skid_valid ? skid_count : chosen_count;
            out_lane       <= skid_valid ? skid_lane : grant;
        end
    end

    // Report a build's last line once the port has taken it
    logic accepted_last;
    logic accepted_lane;

    always_ff @(posedge clk) begin
        if (reset) begin
            accepted_last <= 1'b0;
        end else begin
            accepted_last <= node_valid && node_ready && out_build_last;
        end
    end

    always_ff @(posedge clk) begin
        accepted_lane <= out_lane;
        done_count    <= out_count;
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            done_valid[lane] = accepted_last && accepted_lane == 1'(lane);
        end
    end

endmodule
