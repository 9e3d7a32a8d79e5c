// Amla-BVH top level
module amla_bvh #(
    parameter int LANES = 1
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         tri0_valid,
    output logic         tri0_ready,
    input  logic         tri0_last,
    input  logic [2:0]   tri0_tag,
    input  logic [31:0]  tri0_id,
    input  logic [287:0] tri0_data,

    input  logic         tri1_valid,
    output logic         tri1_ready,
    input  logic         tri1_last,
    input  logic [2:0]   tri1_tag,
    input  logic [31:0]  tri1_id,
    input  logic [287:0] tri1_data,

    output logic         node_valid,
    input  logic         node_ready,
    output logic [31:0]  node_addr,
    output logic [511:0] node_data,

    input  logic         s_axi_aclk,
    input  logic         s_axi_aresetn,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [11:0]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic         irq,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Scan is stitched in the layout
    assign scan_out = 16'd0;

    // Resets of both domains
    logic core_reset;
    logic core_quiet;
    logic axi_reset;
    logic axi_pending;
    logic axi_quiet;

    amla_reset_pipeline u_core_reset (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (core_reset),
        .pending (),
        .quiet   (core_quiet)
    );

    amla_reset_pipeline u_axi_reset (
        .clk     (s_axi_aclk),
        .reset_n (s_axi_aresetn),
        .reset   (axi_reset),
        .pending (axi_pending),
        .quiet   (axi_quiet)
    );

    // Carry the register-block reset into the core
    logic axi_clear;

    always_ff @(posedge clk) begin
        axi_clear <= axi_pending;
    end

    // Register block
    logic [2:0]  descriptor_tag [LANES];
    logic        descriptor_armed [LANES];
    logic [7:0]  descriptor_exponent [LANES];
    logic [95:0] descriptor_origin [LANES];
    logic [25:0] descriptor_node_base [LANES];
    logic [25:0] descriptor_prim_base [LANES];
    logic [7:0]  release_toggle;
    logic        event_request;
    logic [7:0]  event_done;
    logic [8:0]  event_count [8];
    logic [23:0] event_error;
    logic        event_acknowledge;
    logic        stale_status;

    assign s_axi_bresp = 2'b00;
    assign s_axi_rresp = 2'b00;

    amla_regs #(.LANES(LANES)) u_regs (
        .clk               (s_axi_aclk),
        .reset             (axi_reset),
        .quiet             (axi_quiet),
        .awaddr            (s_axi_awaddr),
        .awvalid           (s_axi_awvalid),
        .awready           (s_axi_awready),
        .wdata             (s_axi_wdata),
        .wstrb             (s_axi_wstrb),
        .wvalid            (s_axi_wvalid),
        .wready            (s_axi_wready),
        .bvalid            (s_axi_bvalid),
        .bready            (s_axi_bready),
        .araddr            (s_axi_araddr),
        .arvalid           (s_axi_arvalid),
        .arready           (s_axi_arready),
        .rdata             (s_axi_rdata),
        .rvalid            (s_axi_rvalid),
        .rready            (s_axi_rready),
        .irq               (irq),
        .lane_tag          (descriptor_tag),
        .lane_armed        (descriptor_armed),
        .lane_exponent     (descriptor_exponent),
        .lane_origin       (descriptor_origin),
        .lane_node_base    (descriptor_node_base),
        .lane_prim_base    (descriptor_prim_base),
        .release_toggle    (release_toggle),
        .event_request     (event_request),
        .event_done        (event_done),
        .event_count       (event_count),
        .event_error       (event_error),
        .event_acknowledge (event_acknowledge),
        .stale_busy        (stale_status)
    );

    // Claims
    logic claim_start [LANES];
    logic claim_busy [LANES];

    amla_tag_claims #(.LANES(LANES)) u_claims (
        .clk            (clk),
        .reset          (core_reset),
        .clear          (axi_clear),
        .release_toggle (release_toggle),
        .lane_tag       (descriptor_tag),
        .lane_start     (claim_start),
        .lane_claimed   (claim_busy)
    );

    // Lanes
    logic         tri_valid [2];
    logic         tri_ready [2];
    logic         tri_last [2];
    logic [2:0]   tri_tag [2];
    logic [31:0]  tri_id [2];
    logic [287:0] tri_data [2];

    assign tri_valid[0] = tri0_valid;
    assign tri_last[0]  = tri0_last;
    assign tri_tag[0]   = tri0_tag;
    assign tri_id[0]    = tri0_id;
    assign tri_data[0]  = tri0_data;
    assign tri_valid[1] = tri1_valid;
    assign tri_last[1]  = tri1_last;
    assign tri_tag[1]   = tri1_tag;
    assign tri_id[1]    = tri1_id;
    assign tri_data[1]  = tri1_data;
    assign tri0_ready   = tri_ready[0];
    assign tri1_ready   = tri_ready[1];

    logic         head_valid [LANES];
    logic [31:0]  head_address [LANES];
    logic [511:0] head_data [LANES];
    logic         head_build_last [LANES];
    logic [8:0]   head_count [LANES];
    logic         head_take [LANES];
    logic         port_done [LANES];
    logic [8:0]   port_done_count;
    logic         done_valid [LANES];
    logic [2:0]   done_tag [LANES];
    logic [8:0]   done_count [LANES];
    logic         error_valid [LANES];
    logic [2:0]   error_tag [LANES];
    logic [2:0]   error_kind [LANES];
    logic [LANES-1:0] lane_stale;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        amla_lane u_lane (
            .clk                  (clk),
            .reset                (core_reset),
            .quiet                (core_quiet),
            .axi_clear            (axi_clear),
            .axi_pending          (axi_pending),
            .scan_en              (scan_en),
            .tri_valid            (tri_valid[lane]),
            .tri_ready            (tri_ready[lane]),
            .tri_last             (tri_last[lane]),
            .tri_tag              (tri_tag[lane]),
            .tri_id               (tri_id[lane]),
            .tri_data             (tri_data[lane]),
            .descriptor_tag       (descriptor_tag[lane]),
            .descriptor_armed     (descriptor_armed[lane]),
            .descriptor_exponent  (descriptor_exponent[lane]),
            .descriptor_origin    (descriptor_origin[lane]),
            .descriptor_node_base (descriptor_node_base[lane]),
            .descriptor_prim_base (descriptor_prim_base[lane]),
            .claim_start          (claim_start[lane]),
            .claim_busy           (claim_busy[lane]),
            .head_valid           (head_valid[lane]),
            .head_address         (head_address[lane]),
            .head_data            (head_data[lane]),
            .head_build_last      (head_build_last[lane]),
            .head_count           (head_count[lane]),
            .head_take            (head_take[lane]),
            .port_done            (port_done[lane]),
            .port_done_count      (port_done_count),
            .done_valid           (done_valid[lane]),
            .done_tag             (done_tag[lane]),
            .done_count           (done_count[lane]),
            .error_valid          (error_valid[lane]),
            .error_tag            (error_tag[lane]),
            .error_kind           (error_kind[lane]),
            .stale_busy           (lane_stale[lane])
        );
    end

    // A single lane leaves the second port unready
    if (LANES == 1) begin : g_single
        assign tri_ready[1] = 1'b0;
    end

    // Node port
    amla_node_arbiter #(.LANES(LANES)) u_arbiter (
        .clk             (clk),
        .reset           (core_reset),
        .quiet           (core_quiet),
        .head_valid      (head_valid),
        .head_address    (head_address),
        .head_data       (head_data),
        .head_build_last (head_build_last),
        .head_count      (head_count),
        .head_take       (head_take),
        .node_valid      (node_valid),
        .node_ready      (node_ready),
        .node_addr       (node_addr),
        .node_data       (node_data),
        .done_valid      (port_done),
        .done_count      (port_done_count)
    );

    // Events toward the register block
    amla_event_collector #(.LANES(LANES)) u_events (
        .clk               (clk),
        .reset             (core_reset),
        .clear             (axi_clear),
        .done_valid        (done_valid),
        .done_tag          (done_tag),
        .done_count        (done_count),
        .error_valid       (error_valid),
        .error_tag         (error_tag),
        .error_kind        (error_kind),
        .event_request     (event_request),
        .event_done        (event_done),
        .event_count       (event_count),
        .event_error       (event_error),
        .event_acknowledge (event_acknowledge)
    );

    // Hold the stale status for two core cycles, so that the register clock sees every change
    logic stale_now;
    logic stale_before;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            stale_now    <= 1'b0;
            stale_before <= 1'b0;
        end else begin
            stale_now    <= lane_stale != '0;
            stale_before <= stale_now;
        end
    end

    assign stale_status = stale_now || stale_before;

endmodule
